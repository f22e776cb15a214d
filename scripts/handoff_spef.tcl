# =============================================================================
# handoff_spef.tcl
# Parasitics of a final layout for each hand-off corner
# =============================================================================
# Run by openroad with the level's settings (FLOW_LEVEL, FLOW_MEMORIES,
# ADDITIONAL_LEFS), HANDOFF_DEF and HANDOFF_OUT. The place-and-route tool's
# own extraction read the lane's setup 5 ps off sign-off's, so the layout is
# extracted here as sign-off does: from the DEF, with the via resistances
# below and the kit's rules.
source [file join [file dirname [info script]] .. flow common.tcl]

read_physical
read_def [flow_setting HANDOFF_DEF]

# Via resistance in ohms a cut; the technology LEF gives none
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# ASAP7 has one set of extraction rules, so the files of the three corners
# are the same; each is written all the same, under its corner's name. The
# date line is cleared so that a rebuild gives the same bytes.
set out [flow_setting HANDOFF_OUT]
write_spef $out.raw
set source [open $out.raw]
set target [open ${out}_SS.spef w]
while {[gets $source line] >= 0} {
    if {[string match {\*DATE *} $line]} {
        set line {*DATE ""}
    }
    puts $target $line
}
close $source
close $target
file delete $out.raw
file copy -force ${out}_SS.spef ${out}_TT.spef
file copy -force ${out}_SS.spef ${out}_FF.spef
