# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Leave the synchroniser stages plain, because a scan path into a first stage would be a second reader of the crossing.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $scan_plain_patterns { if {[string match $pattern $name]} { set skip 1 } }
    if {$skip} { incr kept; continue }

    # note the pins, then replace the flop under its own name
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
    dict for {pin net} $pins { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops, $kept synchroniser flops left plain"
