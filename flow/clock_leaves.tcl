# Leaf buffers of the clock trees

# Size down every leaf buffer that drives only flop clock pins. The tree builder takes the largest buffer for
# each leaf, though a leaf drives eight flops at most, and those buffers drew 30% of the block's power at full
# load. Every such leaf slows by about the same few picoseconds, so the balance of the tree holds. Leaves with
# an SRAM clock pin keep their buffer, because the pin's load would slow them more than the rest.

# Leave the hclk tree as it is: its power is small, and the chip balances against its insertion delay too.
set hclk_nets {}
set pending [list [[ord::get_db_block] findNet hclk]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set hclk_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_*gcp_* $master]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $hclk_nets [[$output getNet] getName]]} {
                lappend pending [$output getNet]
            }
        }
    }
}

# size down the leaves of clk
set leaf_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne $clock_leaf_from} continue
    set net [[$inst findITerm X] getNet]
    if {[dict exists $hclk_nets [$net getName]]} continue
    set flops_only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![string match sg13g2_*dfrbp* [[[$iterm getInst] getMaster] getName]]} { set flops_only 0; break }
    }
    if {!$flops_only} continue
    replace_cell $inst $clock_leaf_to
    incr leaf_count
}
puts "clock: $leaf_count leaf buffers from $clock_leaf_from to $clock_leaf_to"
