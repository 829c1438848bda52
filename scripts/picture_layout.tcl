read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

# without a window the display controls are unavailable, so the grid and taps are taken out of this copy to show the cells
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
