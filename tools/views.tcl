foreach lef $::env(VIEWS_LEFS) { read_lef $lef }
set out $::env(VIEWS_OUT)
set corner $::env(VIEWS_CORNER)

if {$corner eq ""} {
    # ABSTRACT
    read_def $::env(VIEWS_DEF)
    write_abstract_lef $out/swd.lef

    # NETLIST
    # Fill and decap cells have no signal pin and are left out.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals [lmap pin [$master getMTerms] { expr {[$pin getSigType] ni {POWER GROUND}} }]
            if {1 ni $signals} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out/swd.v
    exit
}

# TIMING MODEL
# One corner a session: with both loaded, the fast model takes the slow clock-to-output.
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $out/swd.v
link_design swd

read_sdc $::env(VIEWS_SDC)
read_spef $out/swd_$corner.spef
report_parasitic_annotation

write_timing_model -library_name swd_$corner -cell_name swd $out/swd_$corner.lib
