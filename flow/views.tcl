# Physical views

# Read the views that sign-off reads: the platform's where it has them, else the kit's.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    set view $platform/lef/$sram.lef
    read_lef [expr {[file exists $view] ? $view : "$kit/sg13g2_sram/lef/$sram.lef"}]
}
