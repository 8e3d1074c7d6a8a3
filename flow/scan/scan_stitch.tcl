# ============================================================================
# scan_stitch.tcl
# Stitches four balanced chains by location, buffers scan_en
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan flops in snake order
# ----------------------------------------------------------------------------

# Flops are cut into four bands of equal count from south to north, one band
# a chain, and each band is walked in strips of 5 um that alternate in x.
set flops {}
foreach inst [$block getInsts] {
    if {[string match {SDFH*} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $flops] < 4} {
    error "scan stitch: [llength $flops] scan flops, too few for four chains"
}

set chain_count 4
set strip [ord::microns_to_dbu 5]
set by_y  [lsort -integer -index 2 $flops]
set total [llength $by_y]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set keyed {}
    foreach flop [lrange $by_y $first $last] {
        lassign $flop inst x y
        set row [expr {$y / $strip}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst $x $y]
    }
    lappend chains [lsort -integer -index 1 [lsort -integer -index 0 $keyed]]
}

# ----------------------------------------------------------------------------
# Chain ports
# ----------------------------------------------------------------------------

# The last four bits of scan_in and scan_out belong to this level: all of
# them in a partition, 20 to 23 at the top.
set width 0
while {[$block findBTerm "scan_in\[$width\]"] ne "NULL"} {
    incr width
}
if {$width < $chain_count} {
    error "scan stitch: scan_in has $width bits, $chain_count are needed"
}
set base [expr {$width - $chain_count}]

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bit        [expr {$base + $chain}]
    set scan_in    [$block findBTerm "scan_in\[$bit\]"]
    set scan_out   [$block findBTerm "scan_out\[$bit\]"]
    set members    [lindex $chains $chain]

    # Start each chain at the end nearer its scan input pin.
    set pin [$scan_in getBBox]
    lassign [lrange [lindex $members 0] 3 4] head_x head_y
    lassign [lrange [lindex $members end] 3 4] tail_x tail_y
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {abs($tail_x - $pin_x) + abs($tail_y - $pin_y) < abs($head_x - $pin_x) + abs($head_y - $pin_y)} {
        set members [lreverse $members]
    }

    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$bit\]"]
        $scan_in connect $in_net
    }
    set previous $in_net
    foreach member $members {
        set inst [lindex $member 2]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out low, so its tie cell goes and a buffer from the
    # last flop drives the port.
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        if {[string match {TIE*} [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[lrange [lindex $members end] 3 4]
    $buffer setPlacementStatus PLACED

    puts "scan stitch: chain $bit has [llength $members] flops"
}

# ----------------------------------------------------------------------------
# scan_en buffer tree
# ----------------------------------------------------------------------------

# Each level of the tree drives at most 24 loads, grouped in chain order so
# that every buffer serves one neighbourhood, until the port drives no more
# than that.
set fanout 24
set tree_master [$db findMaster BUFx4_ASAP7_75t_R]
set scan_en_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach chain $chains {
    foreach member $chain {
        lappend loads [list [[lindex $member 2] findITerm SE] {*}[lrange $member 3 4]]
    }
}
foreach iterm [$scan_en_net getITerms] {
    if {![string match {SDFH*} [[[$iterm getInst] getMaster] getName]]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [$box xMin] [$box yMin]]
    }
}

set tree_level 0
while {[llength $loads] > $fanout} {
    set next {}
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
        set group [lrange $loads $first [expr {$first + $fanout - 1}]]
        set index [llength $next]
        set net [odb::dbNet_create $block "scan_en_tree_${tree_level}_$index"]
        set buffer [odb::dbInst_create $block $tree_master "scan_en_buffer_${tree_level}_$index"]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
    }
    set loads $next
    incr tree_level
}
foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $scan_en_net
}
puts "scan stitch: scan_en tree of $tree_level levels"
