import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

# PORT LIST
header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header[1].split(",")]
kept = ", ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

# DECLARATIONS
for port in ports:
    declaration = re.compile(r"\boutput\s+(wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
    if not declaration.search(text):
        sys.exit(f"drop_outputs: no output {port} in {source}")
    text = declaration.sub(lambda found: "wire " + (found[2] or "") + port + ";", text, count=1)

open(target, "w").write(text)
