# Top-level floorplan: L-shaped core, partition stack, SRAM array, pins and taps

source $::env(HBE_ROOT)/flow/common/setup.tcl

read_physical_views
read_verilog $build_dir/synth.v
link_design olearia_hbe
source $platform_dir/setRC.tcl
read_constraints func

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc snap {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# Macros and cell area
set partitions {}
set rams {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] {
        hbe_chan { lappend partitions $inst }
        fakeram7_256x256 { lappend rams $inst }
        default { error "unexpected macro [$inst getName] of [$master getName]" }
    }
}
if {[llength $partitions] != 4 || [llength $rams] != 8} {
    error "expected 4 partitions and 8 map SRAMs, found [llength $partitions] and [llength $rams]"
}

# Lane of each partition, from the rx_clk port that reaches it
set lanes {}
foreach inst $partitions {
    set port [lindex [[[$inst findITerm rx_clk] getNet] getBTerms] 0]
    if {![regexp {^rx_clk\[(\d)\]$} [$port getName] -> lane]} {
        error "[$inst getName]/rx_clk is not driven by an rx_clk port"
    }
    dict set lanes $lane $inst
}

set chan_master [[lindex $partitions 0] getMaster]
set chan_width [microns [$chan_master getWidth]]
set chan_height [microns [$chan_master getHeight]]
set ram_master [[lindex $rams 0] getMaster]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]

# Placement grid
# Macros sit on 2.16 um in y and 0.432 um in x, which are multiples of the row height, the site
# width and the M4 and M5 track pitches, so that every macro pin lands on a top-level track.
set y_grid 2.16
set x_grid 0.432
set core_margin 1.08

# Die size
# The outline is fixed as numbers, so that a later synthesis cannot move it: the L's bounding box
# of 354.24 by 356.40 um (164 and 165 steps of 2.16 um), which held the cells and macros at 52% of
# the L at the RTL freeze. Its height must also take the partition stack and, in the 55% foot,
# two SRAM rows with room above them for the stream to the notch face; the checks below stop the
# floorplan if it does not.
set die_width $::env(TOP_DIE_WIDTH)
set die_height $::env(TOP_DIE_HEIGHT)
set notch_width_share 0.40
set notch_height_share 0.45
set channel [snap 6.0 $y_grid]
set edge_gap 4.32
set ram_channel [snap 20.0 $x_grid]
set ram_row_gap $y_grid
set ram_clearance 8.64
set logic_width_min 30.0

set stack_height [expr {2 * $core_margin + 2 * $edge_gap + 4 * $chan_height + 3 * $channel}]
set foot_need [expr {$core_margin + $y_grid + 2 * $ram_height + $ram_row_gap + $ram_clearance}]
set array_width [expr {4 * $ram_width + 2 * $ram_channel}]
set width_need [expr {2 * $core_margin + $edge_gap + $chan_width + $logic_width_min + $array_width + $x_grid}]
if {$die_height < $stack_height || $die_height * (1.0 - $notch_height_share) < $foot_need} {
    error "die height $die_height um takes neither the partition stack nor the SRAM foot"
}
if {$die_width < $width_need} { error "die width $die_width um is under the $width_need um that the rows need" }

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set notch_x [snap [expr {$die_width * (1.0 - $notch_width_share)}] $x_grid]
set notch_y [snap [expr {$die_height * (1.0 - $notch_height_share)}] $y_grid]
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
set l_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
puts [format "die %.2f x %.2f um, notch from (%.2f, %.2f), L area %.0f um2 for %.0f um2 of cells and %.0f um2 of macros (%.1f%%)" \
    $die_width $die_height $notch_x $notch_y $l_area $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

# Notch
# Rows stop short of the notch, so that taps and cells see an L. The blockage and the
# obstructions on every routing layer keep placement, repair buffers and wires out of the
# classifier's area. The rows keep 1.08 um from the notch, because rails that touch the
# obstruction lose their vias to the straps, which pdngen stops before it.
set notch_keepout 1.08
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMax]] <= $notch_y - $notch_keepout} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set origin_y [$box yMin]
    set sites [expr {([dbu [expr {$notch_x - $notch_keepout}]] - [$box xMin]) / [$site getWidth]}]
    set origin_x [$box xMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
}
odb::dbBlockage_create $block [dbu $notch_x] [dbu $notch_y] [dbu $die_width] [dbu $die_height]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || ![string match M* [$layer getName]]} continue
    odb::dbObstruction_create $block $layer [dbu $notch_x] [dbu $notch_y] [dbu $die_width] [dbu $die_height]
}

# Partition stack
# u_chan0 sits at the south and the lanes stack north along the west edge, all in R0.
set chan_x [snap [expr {$core_margin + $edge_gap}] $x_grid]
set chan_y [snap [expr {$core_margin + $edge_gap}] $y_grid]
dict for {lane inst} [lsort -stride 2 -integer -index 0 $lanes] {
    $inst setOrient R0
    $inst setLocation [dbu $chan_x] [dbu $chan_y]
    $inst setPlacementStatus FIRM
    dict set chan_origin $lane $chan_y
    set chan_y [snap [expr {$chan_y + $chan_height + $channel}] $y_grid]
}
set chan_right [expr {$chan_x + $chan_width}]
if {$chan_y - $channel > $core_top} { error "partition stack does not fit under the die top" }

# SRAM array
# Two rows of four under the notch. Each pair of columns faces a shared vertical channel with
# its pin edges (MY on the west side of the channel, R0 on the east), and the two middle
# columns stand back to back.
set ram_names {}
foreach inst $rams { dict set ram_names [$inst getName] $inst }
set rams [lmap name [lsort -dictionary [dict keys $ram_names]] { dict get $ram_names $name }]
set array_right [expr {floor(($core_right - $x_grid) / $x_grid) * $x_grid}]
set column_x3 [expr {$array_right - $ram_width}]
set column_x2 [expr {$column_x3 - $ram_channel - $ram_width}]
set column_x1 [expr {$column_x2 - $ram_width}]
set column_x0 [expr {$column_x1 - $ram_channel - $ram_width}]
set column_x [list $column_x0 $column_x1 $column_x2 $column_x3]
set column_orient {MY R0 MY R0}
set row_y0 [snap [expr {$core_margin + $y_grid}] $y_grid]
set row_y1 [snap [expr {$row_y0 + $ram_height + $ram_row_gap}] $y_grid]
if {$row_y1 + $ram_height + $ram_clearance > $notch_y} { error "SRAM rows reach the notch" }
if {$column_x0 < $chan_right + $logic_width_min} { error "SRAM array overlaps the partition stack" }
foreach inst $rams index {0 1 2 3 4 5 6 7} {
    set column [expr {$index / 2}]
    $inst setOrient [lindex $column_orient $column]
    $inst setLocation [dbu [lindex $column_x $column]] [dbu [expr {$index % 2 ? $row_y1 : $row_y0}]]
    $inst setPlacementStatus FIRM
}

# Pins
proc place_port {name layer x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    $pin setPlacementStatus FIRM
}

set pin_width 0.024
set pin_length 0.192
set track 0.048
set track_offset 0.012

# Receive lanes
# Each of a lane's 67 pins is placed level with the partition pin that it drives, so the
# lane runs straight in through its port buffer.
dict for {lane inst} $lanes {
    set origin_y [dict get $chan_origin $lane]
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^rx_} $name]} continue
        set ports [[$iterm getNet] getBTerms]
        if {[llength $ports] != 1} { error "[$inst getName]/$name does not reach exactly one port" }
        set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
        set y [expr {$origin_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        set y [expr {round(($y - $track_offset) / $track) * $track + $track_offset}]
        place_port [[lindex $ports 0] getName] M4 0 [expr {$y - $pin_width / 2}] $pin_length [expr {$y + $pin_width / 2}]
    }
}

# Baseline stream on the notch faces
# Channels 0 and 1 with bl_valid and bl_tag run up the notch's west face from the inner corner,
# channels 2 and 3 run east along its south face, each in bit order.
set west_face {bl_valid}
for {set bit 0} {$bit < 8} {incr bit} { lappend west_face "bl_tag\[$bit\]" }
for {set bit 0} {$bit < 112} {incr bit} { lappend west_face "bl_data\[$bit\]" }
set south_face {}
for {set bit 112} {$bit < 224} {incr bit} { lappend south_face "bl_data\[$bit\]" }

set start [expr {$notch_y + $y_grid}]
set pitch [expr {floor(($core_top - $y_grid - $start) / [llength $west_face] / $track) * $track}]
foreach name $west_face {
    set y [expr {round(($start - $track_offset) / $track) * $track + $track_offset}]
    place_port $name M4 [expr {$notch_x - $pin_length}] [expr {$y - $pin_width / 2}] $notch_x [expr {$y + $pin_width / 2}]
    set start [expr {$start + $pitch}]
}
set start [expr {$notch_x + $y_grid}]
set pitch [expr {floor(($core_right - $y_grid - $start) / [llength $south_face] / $track) * $track}]
foreach name $south_face {
    set x [expr {round(($start - $track_offset) / $track) * $track + $track_offset}]
    place_port $name M5 [expr {$x - $pin_width / 2}] [expr {$notch_y - $pin_length}] [expr {$x + $pin_width / 2}] $notch_y
    set start [expr {$start + $pitch}]
}

# South edge
# Test, core clock and reset, encoder and AHB, west to east, between the partition stack and
# the SRAM array, with a gap between interfaces.
set groups {}
set test_pins {test_clk test_mode scan_en}
for {set bit 0} {$bit < 24} {incr bit} { lappend test_pins "scan_in\[$bit\]" }
for {set bit 0} {$bit < 24} {incr bit} { lappend test_pins "scan_out\[$bit\]" }
lappend groups $test_pins {core_rst_n core_clk}
set encoder_pins {}
foreach bus {enc_angle enc_radius} {
    for {set bit 0} {$bit < 18} {incr bit} { lappend encoder_pins "$bus\[$bit\]" }
}
lappend groups $encoder_pins
set ahb_pins {hclk hresetn hsel hwrite hready hreadyout hresp}
foreach {bus width} {haddr 17 htrans 2 hsize 3 hwdata 32 hrdata 32} {
    for {set bit 0} {$bit < $width} {incr bit} { lappend ahb_pins "$bus\[$bit\]" }
}
lappend groups $ahb_pins

set group_gap 2.16
set count 0
foreach group $groups { incr count [llength $group] }
set start [expr {$chan_right + $y_grid}]
set span [expr {$column_x0 - $y_grid - $start - $group_gap * ([llength $groups] - 1)}]
set pitch [expr {floor($span / $count / $track) * $track}]
if {$pitch < 2 * $track} { error "south edge too short for $count pins" }
foreach group $groups {
    foreach name $group {
        set x [expr {round(($start - $track_offset) / $track) * $track + $track_offset}]
        place_port $name M5 [expr {$x - $pin_width / 2}] 0 [expr {$x + $pin_width / 2}] $pin_length
        set start [expr {$start + $pitch}]
    }
    set start [expr {$start + $group_gap}]
}

foreach port [$block getBTerms] {
    if {[llength [$port getBPins]] == 0} { error "port [$port getName] has no place on the floorplan" }
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

source $::env(HBE_ROOT)/flow/olearia_hbe/scan_swap.tcl

save_stage floorplan
