{
  place = index($0, from)
  if (place > 0) {
    $0 = substr($0, 1, place - 1) to substr($0, place + length(from))
    count++
  }
  print
}

END {
  if (count != 1) {
    printf "%s: %d matches of \"%s\", expected 1\n", FILENAME, count, from > "/dev/stderr"
    exit 1
  }
}
