read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

# the platform's technology view has no cut resistances, so the kit's nominal ones are set, at every corner as in sign-off
set file [open $::env(CUT_RESISTANCE_LEF)]
set layer ""
set cuts 0
foreach line [split [read $file] "\n"] {
    if {[regexp {^LAYER (\S+)$} $line - name]} {
        set layer $name
    } elseif {[regexp {^END (\S+)$} $line - name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line - ohms]} {
        set cut [[ord::get_db_tech] findLayer $layer]
        if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
            puts stderr "error: $layer of $::env(CUT_RESISTANCE_LEF) is no cut layer of the platform"
            exit 1
        }
        $cut setResistance $ohms
        puts "cut resistance $layer $ohms"
        incr cuts
    }
}
close $file
if {!$cuts} {
    puts stderr "error: no cut resistance found in $::env(CUT_RESISTANCE_LEF)"
    exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CORNER_RULES)
write_spef $::env(SPEF)
