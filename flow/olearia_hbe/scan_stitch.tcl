# Scan chains of the top's own flops on scan_in[23:16] and scan_out[23:16], stitched by location

set block [ord::get_db_block]
set chain_count 8
set first_port 16

# Flops by clock
# A chain never changes clock, so it needs no lockup latch. The chains are shared out between
# core_clk and hclk in proportion to their flops, with at least one each.
set domain_flops {}
set total 0
foreach clock {core_clk hclk} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    dict set domain_flops $clock $flops
    incr total [llength $flops]
}
set hclk_chains [expr {max(1, round($chain_count * [llength [dict get $domain_flops hclk]] / double($total)))}]
set domain_chains [dict create core_clk [expr {$chain_count - $hclk_chains}] hclk $hclk_chains]

# Chain end must not be the first stage of a synchronizer, where a shift value would be
# sampled across a clock boundary. The crossing endpoints come from the SDC's own query.
set crossing_flops {}
foreach {from_clock to_clock} {hclk core_clk core_clk hclk} {
    foreach pin [crossing_endpoints $from_clock $to_clock] {
        dict set crossing_flops [[sta::sta_to_db_pin $pin] getInst] 1
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order
# Each domain's flops are cut into vertical strips of equal count, one a chain. A chain climbs
# the west half of its strip and comes back down the east half, so both ends lie near the
# scan pins on the south edge.
set chains {}
dict for {clock flops} $domain_flops {
    set count [dict get $domain_chains $clock]
    set placed [lmap inst $flops { list {*}[center $inst] $inst }]
    set placed [lsort -integer -index 0 $placed]
    set size [expr {int(ceil([llength $placed] / double($count)))}]
    for {set strip 0} {$strip < $count} {incr strip} {
        set members [lrange $placed [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        set half [expr {[llength $members] / 2}]
        set up [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $members $half end]]
        set order [lmap entry [concat $up $down] { lindex $entry 2 }]
        set last [llength $order]
        while {[dict exists $crossing_flops [lindex $order [incr last -1]]]} {}
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        lappend chains [list $clock [lindex [center [lindex $order 0]] 0] $order]
    }
}
set chains [lsort -integer -index 1 $chains]

# Port buffers
# Each scan port needs a buffer of its own. buffer_ports left out scan_in[23:16], which drove
# nothing, and scan_out[23:16], which synthesis had tied low, so they get theirs here, beside
# the pin. The scan_out buffer takes the chain's last QN, which keeps the pin load off the
# functional net.
proc port_buffer {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    set input [expr {[$port getIoType] eq "INPUT"}]
    foreach iterm [$net getITerms] {
        set cell [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $cell] && [$iterm isInputSignal] == $input} { return [$iterm getInst] }
    }
    set base [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${base}_port_buffer]
    set side_net [odb::dbNet_create $block ${base}_port_side]
    if {$input} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $side_net
    } else {
        $port connect $side_net
        [$buffer findITerm Y] connect $side_net
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy [[$net getFirstOutput] getInst]
            odb::dbNet_destroy $net
        }
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + [$block getDbUnitsPerMicron]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# Stitch
# The flop nearest the scan_out pin moves to the end of its chain, so that the func budget of the
# pin covers a short route. The shift path to it is timed on the test clock's long period.
proc last_beside {order port crossing_flops} {
    set box [[lindex [[[ord::get_db_block] findBTerm "scan_out\[$port\]"] getBPins] 0] getBBox]
    set best ""
    set best_distance 0
    foreach inst $order {
        if {[dict exists $crossing_flops $inst]} continue
        lassign [center $inst] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set index [lsearch -exact $order $best]
    return [concat [lreplace $order $index $index] [list $best]]
}

set chain_index 0
foreach chain $chains {
    lassign $chain clock start order
    set port [expr {$first_port + $chain_index}]
    set order [last_beside $order $port $crossing_flops]
    set previous [[[port_buffer "scan_in\[$port\]"] findITerm Y] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set buffer_input [[port_buffer "scan_out\[$port\]"] findITerm A]
    if {[$buffer_input getNet] ne "NULL"} { $buffer_input disconnect }
    $buffer_input connect $previous
    puts "scan: chain $chain_index on $clock, scan_in\[$port\] to scan_out\[$port\], [llength $order] flops"
    incr chain_index
}

# Every scan flop must now sit on a chain
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan flop [$inst getName] is on no chain"
    }
}
