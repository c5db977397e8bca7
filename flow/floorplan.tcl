# Floorplan: outline, RAM row, keep-outs, tracks, taps and pins
source [file join [file dirname [info script]] common.tcl]
load_stage $build/$::env(FLOW_PREVIOUS).odb
set block [ord::get_db_block]

# Areas of the synthesized netlist
lassign [cell_areas $block] cells cell_area macro_area
utl::info FLW 10 [format "synthesized: %.0f um2 of cells, %.0f um2 of RAMs" $cell_area $macro_area]

# Outline
# Until RTL freeze the core is sized from the netlist, at the target utilization and aspect ratio, and snapped to
# rows and sites. From the freeze on it keeps the frozen figures, so that a later netlist change moves no pin or
# RAM, and the utilization is whatever the netlist gives in them.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [micron [$site getWidth]]
set row_height [micron [$site getHeight]]
if {[info exists ::env(FROZEN_CORE_WIDTH)] && $::env(FROZEN_CORE_WIDTH) ne ""} {
  set core_width $::env(FROZEN_CORE_WIDTH)
  set core_height $::env(FROZEN_CORE_HEIGHT)
  foreach {size pitch} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $pitch - round($size / $pitch)) > 1e-6} {
      error [format "the frozen core size %.3f um is not a multiple of %.3f um" $size $pitch]
    }
  }
  set outline frozen
} else {
  set core_area [expr {($cell_area + $macro_area) / ($::env(TARGET_UTILIZATION) / 100.0)}]
  set core_height [expr {round(sqrt($core_area / $::env(CORE_WIDTH_OVER_HEIGHT)) / $row_height) * $row_height}]
  set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
  set outline "sized from the netlist"
}
utl::info FLW 14 [format "core %s: %.1f%% utilization of cells and RAMs, target %s%%, width over height %.3f" $outline \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $::env(TARGET_UTILIZATION) \
  [expr {$core_width / $core_height}]]

# The ring of eight rows between die and core holds the pins and keeps the straps clear of them.
# Its width is also a multiple of the M4 pitch: the RAM pins are M4 squares whose centres lie 12 nm above
# a multiple of 48 nm from the macro's origin, as do the M4 tracks from the die's, so a RAM standing on
# the core's south edge has every pin on a track. With four rows every pin lay half a pitch off its
# track, and detailed routing could not reach some pins of the feature banks (DRT-0255, run F1).
set m4_pitch [micron [[[ord::get_db_tech] findLayer M4] getPitch]]
set margin [expr {8 * $row_height}]
if {abs($margin / $m4_pitch - round($margin / $m4_pitch)) > 1e-6} {
  error [format "a margin of %.3f um puts the RAM pins off the M4 tracks" $margin]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
utl::info FLW 11 [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)

# RAM row
# Every RAM pin is on M4 at its left edge, so a pair faces across a channel: MY puts the pins east, R0 west.
set hash_banks [find_rams fakeram7_256x34 hash]
set feature_banks [find_rams fakeram_256x128 feature]
set weight_banks [find_rams fakeram_256x128 weight]
if {[llength $hash_banks] != 4 || [llength $feature_banks] != 4 || [llength $weight_banks] != 2} {
  error "expected 4 hash, 4 feature and 2 weight banks, found [llength $hash_banks], [llength $feature_banks], [llength $weight_banks]"
}
set hash_master [[lindex $hash_banks 0] getMaster]
set data_master [[lindex $feature_banks 0] getMaster]
set hash_width [micron [$hash_master getWidth]]
set hash_height [micron [$hash_master getHeight]]
set data_width [micron [$data_master getWidth]]

set west_gap 10.0
set group_gap 10.0
set hash_channel 8.0
set data_channel 15.0
set row_width [expr {2 * $hash_width + $hash_channel + 3 * (2 * $data_width + $data_channel) + 3 * $group_gap}]
if {$west_gap + $row_width > $core_width} {
  error [format "the RAM row needs %.1f um, the core is %.1f um wide" [expr {$west_gap + $row_width}] $core_width]
}

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

set row_y $margin
# The upper hash banks go on the first row above the lower ones that keeps their pins on the M4 tracks.
set upper_y [expr {$row_y + [snap $hash_height $row_height]}]
while {abs(($upper_y - $row_y) / $m4_pitch - round(($upper_y - $row_y) / $m4_pitch)) > 1e-6} {
  set upper_y [expr {$upper_y + $row_height}]
}
set x [snap [expr {$margin + $west_gap}] $site_width]
place_macro -macro_name [[lindex $hash_banks 0] getName] -location [list $x $row_y] -orientation MY -exact
place_macro -macro_name [[lindex $hash_banks 2] getName] -location [list $x $upper_y] -orientation MY -exact
set x [snap [expr {$x + $hash_width + $hash_channel}] $site_width]
place_macro -macro_name [[lindex $hash_banks 1] getName] -location [list $x $row_y] -orientation R0 -exact
place_macro -macro_name [[lindex $hash_banks 3] getName] -location [list $x $upper_y] -orientation R0 -exact
set x [expr {$x + $hash_width}]

foreach {west east} [list {*}$feature_banks {*}$weight_banks] {
  set x [snap [expr {$x + $group_gap}] $site_width]
  place_macro -macro_name [$west getName] -location [list $x $row_y] -orientation MY -exact
  set x [snap [expr {$x + $data_width + $data_channel}] $site_width]
  place_macro -macro_name [$east getName] -location [list $x $row_y] -orientation R0 -exact
  set x [expr {$x + $data_width}]
}
set row_east $x

set rams [concat $hash_banks $feature_banks $weight_banks]
foreach ram $rams {
  $ram setPlacementStatus FIRM
}

# Macro legality: inside the core, on the site grid, R0 or MY, no overlap
set core [$block getCoreArea]
set checked {}
foreach ram $rams {
  set box [$ram getBBox]
  set name [$ram getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
    error "$name is off the placement grid"
  }
  if {[$ram getOrient] ni {R0 MY}} {
    error "$name is placed [$ram getOrient]"
  }
  foreach other $checked {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "$name overlaps [$other getName]"
    }
  }
  lappend checked $ram
}
utl::info FLW 12 [format "RAM row placed, %.1f um from the core's west edge to the last bank" [expr {$row_east - $margin}]]

# Channels
# Soft blockages keep global placement out of the channels between the RAMs, where the routes to their pins need room.
# The legalizer and repair may still use them, which is where the bank read registers and the pin buffers go.
# A partial blockage (setMaxDensity) would not do, because the legalizer treats it as a hard one.
set channel_top [micron [[[lindex $feature_banks 0] getBBox] yMax]]
set boxes [lsort -real -index 0 [lmap ram $rams {
  set box [$ram getBBox]
  list [micron [$box xMin]] [micron [$box xMax]]
}]]
set previous_east ""
foreach pair $boxes {
  lassign $pair west east
  if {$previous_east ne "" && $west > $previous_east} {
    set blockage [odb::dbBlockage_create $block [dbu $previous_east] [dbu $row_y] [dbu $west] [dbu $channel_top]]
    $blockage setSoft
  }
  if {$previous_east eq "" || $east > $previous_east} {
    set previous_east $east
  }
}

# Rows and taps
# tapcell cuts the rows back from each RAM by the halo, which is the keep-out that the placer sees.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Pins by interface
set sides {
  left   {load_* site_* core_rst_n scan_en scan_in*}
  right  {out_* scan_out*}
  top    {core_clk ring_clk ring_rst_n ring_in_*}
  bottom {ring_out_*}
}
set pins_of {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set found ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set found $side }
    }
  }
  if {$found eq ""} {
    error "port $name has no side"
  }
  dict lappend pins_of $found $name
}

# The west edge carries 179 pins, so its length is checked against the pin pitch before anything is placed.
set pin_tracks 4
set horizontal_pitch [micron [[[ord::get_db_tech] findLayer $::env(IO_PLACER_H)] getPitch]]
set vertical_pitch [micron [[[ord::get_db_tech] findLayer $::env(IO_PLACER_V)] getPitch]]
foreach {side pitch length} [list left $horizontal_pitch $die_height right $horizontal_pitch $die_height \
                                 top $vertical_pitch $die_width bottom $vertical_pitch [expr {$die_width - $row_east}]] {
  set needed [expr {[llength [dict get $pins_of $side]] * $pin_tracks * $pitch}]
  utl::info FLW 13 [format "%s edge: %d pins need %.1f um of %.1f um" $side [llength [dict get $pins_of $side]] $needed $length]
  if {$needed > $length} {
    error "the $side edge is too short for its pins"
  }
}

# core_clk enters at the north centre, above the clock root.
set pin_width [micron [[[ord::get_db_tech] findLayer $::env(IO_PLACER_V)] getWidth]]
# Its centre goes on the M5 track nearest the die's centre line, since the tracks start 12 nm in from the edge.
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq $::env(IO_PLACER_V)} {
    set track_x [$grid getGridX]
  }
}
set track_origin [micron [lindex $track_x 0]]
set track_pitch [micron [expr {[lindex $track_x 1] - [lindex $track_x 0]}]]
set clock_x [expr {$track_origin + round(($die_width / 2 - $track_origin) / $track_pitch) * $track_pitch}]
# The location is the pin's centre, so it stands one pin width below the edge to keep the pin inside the die.
place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) -location [list $clock_x [expr {$die_height - $pin_width}]] \
  -pin_size [list $pin_width [expr {2 * $pin_width}]]

# Buses keep their bit order along the edge.
foreach side {left right top} {
  set names [lsearch -all -inline -not [dict get $pins_of $side] core_clk]
  set_io_pin_constraint -region $side:* -pin_names $names
}
set south_start [expr {$row_east + $::env(MACRO_ROWS_HALO_X)}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $south_start $die_width] -pin_names [dict get $pins_of bottom]
foreach bus {load_tdata site_tdata out_tdata ring_in_data ring_out_data scan_in scan_out} {
  set bits {}
  foreach name [lsort -dictionary [concat {*}[dict values $pins_of]]] {
    if {[string first "$bus\[" $name] == 0} { lappend bits $name }
  }
  set_io_pin_constraint -group -order -pin_names $bits
}
# The clock tree's rule gives core_clk double spacing, and in run F4 the pin of ring_in_data[4] lay one M5 track
# beside it, which detailed routing left as its one violation. No other pin comes within a micron of core_clk.
set clock_keepout [format "top:%.3f-%.3f" [expr {$clock_x - 1.0}] [expr {$clock_x + 1.0}]]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance $pin_tracks -min_distance_in_tracks \
  -exclude $clock_keepout

check_constraints
write_stage floorplan
