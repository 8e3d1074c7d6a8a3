# ============================================================================
# scan_swap.tcl
# Replaces every plain flop by its scan twin
# ============================================================================

# Each DFFHQNx<n> becomes the SDFHx<n> of the same threshold voltage. Its
# scan enable goes to scan_en, and its scan input is left on its own output
# until the chains are stitched after global placement.
set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_en  [[$block findBTerm scan_en] getNet]
set swapped  0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_(?:L|R|SL))$} $master -> size library]} {
        continue
    }
    set twin [$db findMaster SDFHx${size}_$library]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin for $master"
    }

    set name    [$inst getName]
    set clock   [[$inst findITerm CLK] getNet]
    set data    [[$inst findITerm D] getNet]
    set output  [[$inst findITerm QN] getNet]
    set dont_touch [$inst isDoNotTouch]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan_q]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm D]   connect $data
    [$scan_flop findITerm QN]  connect $output
    [$scan_flop findITerm SE]  connect $scan_en
    [$scan_flop findITerm SI]  connect $output
    $scan_flop setDoNotTouch $dont_touch
    incr swapped
}

foreach inst [$block getInsts] {
    if {[string match {DFF*} [[$inst getMaster] getName]]} {
        error "scan swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
puts "scan swap: $swapped flops replaced by scan flops"
