# SIDES
# Signal pads by port in data-flow order, west and east from south to north,
# south and north from west to east. Each clock stands amid its data.
set signal_pads {
  west {
    ring_in_data[0] ring_in_data[1] ring_in_data[2] ring_in_data[3] ring_in_data[4]
    ring_in_data[5] ring_in_data[6] ring_in_data[7] ring_in_data[8] ring_in_data[9]
    ring_in_data[10] ring_in_data[11] ring_in_frame ring_in_clk ring_in_data[12]
    ring_in_data[13] ring_in_data[14] ring_in_data[15] ring_in_data[16] ring_in_data[17]
    ring_in_data[18] ring_in_data[19] ring_in_data[20] ring_in_data[21] ring_in_data[22]
    ring_in_data[23]
  }
  east {
    ring_out_data[0] ring_out_data[1] ring_out_data[2] ring_out_data[3] ring_out_data[4]
    ring_out_data[5] ring_out_data[6] ring_out_data[7] ring_out_data[8] ring_out_data[9]
    ring_out_data[10] ring_out_data[11] ring_out_frame ring_out_clk ring_out_data[12]
    ring_out_data[13] ring_out_data[14] ring_out_data[15] ring_out_data[16] ring_out_data[17]
    ring_out_data[18] ring_out_data[19] ring_out_data[20] ring_out_data[21] ring_out_data[22]
    ring_out_data[23]
  }
  south {
    sym_in_data[0] sym_in_data[1] sym_in_data[2] sym_in_data[3] sym_in_clk sym_in_frame
    sym_in_data[4] sym_in_data[5] sym_in_data[6] sym_in_data[7]
    sym_out_data[0] sym_out_data[1] sym_out_data[2] sym_out_data[3] sym_out_data[4]
    sym_out_clk sym_out_frame
    sym_out_data[5] sym_out_data[6] sym_out_data[7] sym_out_data[8] sym_out_data[9]
  }
  north {
    scan_in[0] scan_out[0] spi_sclk spi_cs_n spi_mosi spi_miso scan_in[1] scan_out[1]
    clk rst_n scan_in[2] scan_out[2] symbol_start test_mode scan_en scan_in[3] scan_out[3]
  }
}
set rows {west IO_WEST east IO_EAST south IO_SOUTH north IO_NORTH}

# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ROWS
set io_offset [expr { $::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) }]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# SUPPLY SLOTS
# Slots count from the south or west corner. The east edge's ring outputs
# switch together into the board's load, so the I/O supply pads gather next
# to the east corners and the east edge carries two IOVSS pads. The core
# draws little and keeps two adjacent VDD and VSS pairs, on the west and
# north edges.
set supply_slots {
  west {u_pad_west_vdd0 7 u_pad_west_vss0 8}
  east {u_pad_east_iovss1 9 u_pad_east_iovss0 18}
  south {
    u_pad_south_iovdd0 11 u_pad_south_iovss0 16 u_pad_south_iovss3 24 u_pad_south_iovdd1 25
    u_pad_south_iovss2 26 u_pad_south_iovss1 27
  }
  north {
    u_pad_north_vdd0 12 u_pad_north_vss0 13 u_pad_north_iovss3 19 u_pad_north_iovdd2 20
    u_pad_north_iovss2 21 u_pad_north_iovdd1 22 u_pad_north_iovss5 23 u_pad_north_iovss1 24
    u_pad_north_iovdd0 25 u_pad_north_iovss4 26 u_pad_north_iovss0 27
  }
}

# PADS BY PORT AND BY NAME
# A signal pad is the pad instance on its port's net. Supply pads are named
# u_pad_<edge>_<kind><n> and stand at their slots above.
set block [ord::get_db_block]
set micron [expr { double([$block getDbUnitsPerMicron]) }]
set die [expr { [[$block getDieArea] xMax] / $micron }]
set row_start [expr { $io_offset + $::env(IO_LENGTH) }]

set supply_pads {}
foreach inst [$block getInsts] {
  if { [regexp {^u_pad_(west|east|south|north)_(vdd|vss|iovdd|iovss)(\d+)$} [$inst getName] -> side kind n] } {
    if { ![dict exists $supply_slots $side [$inst getName]] } {
      utl::error FLW 924 "Supply pad [$inst getName] has no slot on the $side edge"
    }
    dict set supply_pads [$inst getName] 1
  }
}
dict for {side slots} $supply_slots {
  foreach {pad slot} $slots {
    if { ![dict exists $supply_pads $pad] } {
      utl::error FLW 925 "Supply slot $slot of the $side edge names $pad, which the design does not have"
    }
  }
}

set placed {}
foreach {side row} $rows {
  set signals {}
  foreach port [dict get $signal_pads $side] {
    set bterm [$block findBTerm $port]
    if { $bterm == "NULL" } {
      utl::error FLW 920 "Port $port of the $side side is not in the design"
    }
    set pad {}
    foreach iterm [[$bterm getNet] getITerms] {
      if { [[[$iterm getInst] getMaster] isPad] } {
        set pad [[$iterm getInst] getName]
      }
    }
    if { $pad == {} } {
      utl::error FLW 921 "Port $port has no pad"
    }
    lappend signals $pad
  }
  set supplies [dict get $supply_slots $side]
  set slots [expr { [llength $signals] + [llength $supplies] / 2 }]

  # Slots share the edge between the corners evenly; each pad sits centred
  # in its slot, on whole microns.
  set pitch [expr { ($die - 2 * $row_start) / double($slots) }]
  set at_slot [dict create]
  foreach {pad slot} $supplies {
    dict set at_slot $slot $pad
  }
  for { set slot 0 } { $slot < $slots } { incr slot } {
    if { [dict exists $at_slot $slot] } {
      set pad [dict get $at_slot $slot]
    } else {
      set signals [lassign $signals pad]
    }
    set location [expr { round($row_start + ($slot + 0.5) * $pitch - $::env(IO_WIDTH) / 2.0) }]
    place_pad -row $row -location $location $pad
    lappend placed $pad
  }
}
set pads [lmap inst [$block getInsts] { expr { [[$inst getMaster] isPad] ? $inst : [continue] } }]
if { [llength $pads] != [llength $placed] } {
  utl::error FLW 923 "[llength $placed] of [llength $pads] pads have a place on the ring"
}
utl::info FLW 922 "[llength $placed] pads placed."

# CORNERS, FILLERS AND BOND PADS
place_corners sg13g2_Corner
foreach {side row} $rows {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) \
  -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]] \
  {*}[lmap pad $placed { string map {[ \\[ ] \\]} $pad }]
remove_io_rows
