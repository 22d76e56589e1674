# Pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find the macro columns
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  regexp {u_pair_g(\d)_} [$inst getName] -> segment
  set box [$inst getBBox]
  if {![info exists column_left($segment)] || [$box xMin] < $column_left($segment)} {
    set column_left($segment) [$box xMin]
  }
  if {![info exists column_right($segment)] || [$box xMax] > $column_right($segment)} {
    set column_right($segment) [$box xMax]
  }
}

# Spread pins evenly over the tracks between two x positions on the south edge
# Each pin sits on a vertical track, centred in the span.
proc place_south {names left right} {
  global south_pin_layer block tech
  set layer [$tech findLayer $south_pin_layer]
  set tracks {}
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x >= $left && $x <= $right} {
      lappend tracks $x
    }
  }
  set step [expr {[llength $tracks] / [llength $names]}]
  if {$step < 1} {
    error "[llength $names] pins do not fit [llength $tracks] tracks"
  }
  set index [expr {([llength $tracks] - $step * ([llength $names] - 1) - 1) / 2}]
  set width [ord::dbu_to_microns [$layer getWidth]]
  foreach name $names {
    set x [ord::dbu_to_microns [lindex $tracks $index]]
    place_pin -pin_name $name -layer $south_pin_layer -location [list $x [expr {5 * $width}]] \
      -pin_size [list $width [expr {10 * $width}]]
    incr index $step
  }
}

# Name a bus bit by bit, bit 0 first
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Segment ports 0 and 1 under their columns
foreach segment {0 1} {
  place_south [concat [bits seg${segment}_llr 120] seg${segment}_valid seg${segment}_first] \
    $column_left($segment) $column_right($segment)
}

# Decoder port in the centre
# The handshake sits mid-port, under the issue registers, so that dec_ready
# reaches them on the shortest wire.
set decoder [concat [bits dec_llr 120] dec_valid dec_ready dec_first dec_last dec_err \
  [bits dec_count 6] [bits dec_offset 11] [bits dec_tag 18] [lrange [bits dec_llr 240] 120 end]]
place_south $decoder $column_right(1) $column_left(2)

# Segment ports 2 and 3 under their columns
foreach segment {2 3} {
  place_south [concat [bits seg${segment}_llr 120] seg${segment}_valid seg${segment}_first] \
    $column_left($segment) $column_right($segment)
}

# West edge, south end first
# Four tracks apart from the bottom of the core upwards, beside the band that
# holds the register file.
set west [concat clk axi_aclk rst_n axi_aresetn \
  s_axi_awvalid s_axi_awready [bits s_axi_awaddr 12] \
  s_axi_wvalid s_axi_wready [bits s_axi_wdata 32] [bits s_axi_wstrb 4] \
  s_axi_bvalid s_axi_bready [bits s_axi_bresp 2] \
  s_axi_arvalid s_axi_arready [bits s_axi_araddr 12] \
  s_axi_rvalid s_axi_rready [bits s_axi_rdata 32] [bits s_axi_rresp 2] \
  irq test_mode scan_en [bits scan_in 16] [bits scan_out 16]]
set layer [$tech findLayer $west_pin_layer]
set width [ord::dbu_to_microns [$layer getWidth]]
set start [ord::microns_to_dbu [expr {$core_margin + 1.0}]]
set tracks {}
foreach y [[$block findTrackGrid $layer] getGridY] {
  if {$y >= $start} {
    lappend tracks $y
  }
}
set index 0
foreach name $west {
  set y [ord::dbu_to_microns [lindex $tracks $index]]
  place_pin -pin_name $name -layer $west_pin_layer -location [list [expr {5 * $width}] $y] \
    -pin_size [list [expr {10 * $width}] $width]
  incr index 4
}

# Check that every pin is placed
foreach bterm [$block getBTerms] {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] is not placed"
  }
}
