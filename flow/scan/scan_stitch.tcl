# ============================================================================
# scan_stitch.tcl
# Stitches four chains by location, buffers scan_en
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan flops and chain ports
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match {SDFH*} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set chain_count 4
if {[llength $flops] < 2 * $chain_count} {
    error "scan stitch: [llength $flops] scan flops, too few for $chain_count chains"
}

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

proc pin_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Depth and lateral axes
# ----------------------------------------------------------------------------

# The chain ports share one die edge. Depth counts from that edge into the
# die, and the lateral axis runs along it. The flow sources this file inside
# a procedure, so what the procedures below share is global.
set ::scan_die [$block getDieArea]
set die    $::scan_die
set sum_x  0
set sum_y  0
for {set bit $base} {$bit < $width} {incr bit} {
    foreach name [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
        lassign [pin_centre [$block findBTerm $name]] x y
        incr sum_x $x
        incr sum_y $y
    }
}
set mean_x [expr {$sum_x / (2 * $chain_count)}]
set mean_y [expr {$sum_y / (2 * $chain_count)}]
set ::scan_edge [lindex [lsort -integer -index 1 [list \
    [list west  [expr {$mean_x - [$die xMin]}]] \
    [list east  [expr {[$die xMax] - $mean_x}]] \
    [list south [expr {$mean_y - [$die yMin]}]] \
    [list north [expr {[$die yMax] - $mean_y}]]]] 0 0]

proc axes {x y} {
    set die $::scan_die
    switch $::scan_edge {
        west  { return [list [expr {$x - [$die xMin]}] $y] }
        east  { return [list [expr {[$die xMax] - $x}] $y] }
        south { return [list [expr {$y - [$die yMin]}] $x] }
        north { return [list [expr {[$die yMax] - $y}] $x] }
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Flops are cut along the port edge into four groups of equal count, one a
# chain. Each chain runs away from the edge through one half of its group,
# in strips of 5 um of depth that alternate in direction, and back through
# the other half, so that both of its ends lie near its ports. Its first
# flop is the one nearest its scan_in pin and its last the one nearest its
# scan_out pin, because scan_out leaves by a single buffer and the
# functional-mode port budget counts that wire.
set ::scan_strip [ord::microns_to_dbu 5]

proc snake {members outward} {
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        lassign [axes $x $y] depth lateral
        set row [expr {$depth / $::scan_strip}]
        lappend keyed [list [expr {$outward ? $row : -$row}] [expr {$row % 2 ? -$lateral : $lateral}] $member]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc nearest {members point} {
    lassign $point px py
    set best {}
    set index 0
    foreach member $members {
        lassign $member inst x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq {} || $distance < $best} {
            set best  $distance
            set found $index
        }
        incr index
    }
    return $found
}

set by_lateral {}
foreach flop $flops {
    lassign $flop inst x y
    lappend by_lateral [list [lindex [axes $x $y] 1] $flop]
}
set by_lateral [lsort -integer -index 0 $by_lateral]

# Chain ports in lateral order take the groups in lateral order.
set port_order {}
for {set bit $base} {$bit < $width} {incr bit} {
    lassign [pin_centre [$block findBTerm "scan_out\[$bit\]"]] x y
    lappend port_order [list $bit [lindex [axes $x $y] 1]]
}
set port_order [lsort -integer -index 1 $port_order]

set total  [llength $by_lateral]
set chains [dict create]
for {set group 0} {$group < $chain_count} {incr group} {
    set bit   [lindex $port_order $group 0]
    set first [expr {$group * $total / $chain_count}]
    set last  [expr {($group + 1) * $total / $chain_count - 1}]
    set members {}
    foreach item [lrange $by_lateral $first $last] {
        lappend members [lindex $item 1]
    }
    set half [expr {[llength $members] / 2}]
    set near [lrange $members 0 [expr {$half - 1}]]
    set far  [lrange $members $half end]

    # The outward leg takes the half on the scan_in side.
    set in_pin  [pin_centre [$block findBTerm "scan_in\[$bit\]"]]
    set out_pin [pin_centre [$block findBTerm "scan_out\[$bit\]"]]
    if {[lindex [axes {*}$in_pin] 1] > [lindex [axes {*}$out_pin] 1]} {
        lassign [list $far $near] near far
    }
    set outward [snake $near 1]
    set inward  [snake $far 0]

    set index   [nearest $outward $in_pin]
    set outward [linsert [lreplace $outward $index $index] 0 [lindex $outward $index]]
    set index   [nearest $inward $out_pin]
    set inward  [linsert [lreplace $inward $index $index] end [lindex $inward $index]]
    dict set chains $bit [concat $outward $inward]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
dict for {bit members} $chains {
    set scan_in  [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]

    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$bit\]"]
        $scan_in connect $in_net
    }
    set previous $in_net
    foreach member $members {
        set inst [lindex $member 0]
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
    $buffer setLocation {*}[lrange [lindex $members end] 1 2]
    $buffer setPlacementStatus PLACED

    set head [lindex $members 0]
    set tail [lindex $members end]
    lassign [pin_centre $scan_in] in_x in_y
    lassign [pin_centre $scan_out] out_x out_y
    puts [format "scan stitch: chain %d has %d flops, first %.1f um from scan_in, last %.1f um from scan_out" \
        $bit [llength $members] \
        [ord::dbu_to_microns [expr {abs([lindex $head 1] - $in_x) + abs([lindex $head 2] - $in_y)}]] \
        [ord::dbu_to_microns [expr {abs([lindex $tail 1] - $out_x) + abs([lindex $tail 2] - $out_y)}]]]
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
dict for {bit members} $chains {
    foreach member $members {
        lappend loads [list [[lindex $member 0] findITerm SE] {*}[lrange $member 1 2]]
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
