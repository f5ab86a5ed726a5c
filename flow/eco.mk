# RELEASE 1.1: SPI_MISO AS A POINT-TO-POINT OUTPUT
# The ECO starts from release 1.0's routed layout, which the frozen RTL and
# scripts of this checkout rebuild. Its final DEF must equal the release
# run's (make signoff on a clean checkout of 6475e8b, the layout of release
# 1.0 at 7714779), or the ECO would patch another layout.
export ECO_START_SHA256 = f21477f5efa1ddebdd28f07cec4031a722303b682e5fbe579b3e5282ccf9305a

# The port whose pad is swapped, and the pad it gets
export ECO_PORT = spi_miso
export ECO_PAD_CELL = sg13g2_IOPadOut16mA
