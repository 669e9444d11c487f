# Hand-off views of a routed layout

source [file join [file dirname [info script]] views_setup.tcl]
set step $env(VIEW_STEP)
set out $env(VIEW_DIR)

switch $step {
    abstract {
        # Write the abstract and both netlists
        # Every layer that the block uses is blocked whole. With obstructions
        # grown from the shapes instead, li1 of the cells lay outside them.
        read_db $database
        write_abstract_lef -bloat_occupied_layers $out/$top.lef
        write_view $out/$top.lef "# %s" [read_file $out/$top.lef]
        write_verilog -remove_cells [concat $fill_cells $tap_cell] $out/$top.v
        write_verilog -include_pwr_gnd $out/$top.pg.v
        puts "views: abstract and netlists of $database written to $out"
    }
    constraints {
        # Write a mode's constraints as they apply to the layout
        # Every corner is loaded with its own wires, so that the reference
        # pin of the port budgets is the one right at each corner.
        set mode $env(VIEW_MODE)
        define_corners {*}$env(VIEW_CORNERS)
        foreach corner $env(VIEW_CORNERS) {
            read_corner $corner $corner
        }
        read_db $database
        foreach corner $env(VIEW_CORNERS) {
            read_spef -corner $corner $out/${top}_$corner.spef
        }
        set env(SIGNOFF_MODE) $mode
        set clock_tree_built 1
        read_sdc $env(FLOW_SDC)
        write_sdc -map_hpins $out/${top}_$mode.sdc.new

        # Name the SRAMs' Liberty cells under any library, since each corner reads its own copy
        set text [read_file $out/${top}_$mode.sdc.new]
        regsub -all {get_lib_cells \{[^/\}]+/(sky130_sram_[^\}]+)\}} $text {get_lib_cells {*/\1}} text
        set kept {}
        foreach line [split $text "\n"] {
            if {[string match set_timing_derate* $line] && [lsearch -exact $kept $line] >= 0} continue
            lappend kept $line
        }
        write_view $out/${top}_$mode.sdc "# %s" [join $kept "\n"]
        file delete $out/${top}_$mode.sdc.new
        puts "views: $mode constraints written"
    }
    model {
        # Write one corner's model alone in its session
        # The constraints are the functional ones without port drivers. A
        # driving cell would be counted into every arc of the model, and
        # again by the parent's own driver.
        set corner $env(VIEW_CORNER)
        read_corner $corner
        read_db $database
        read_spef $out/${top}_$corner.spef
        read_sdc $env(VIEW_SDC)
        write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
        write_view $out/${top}_$corner.lib "/* %s */" [read_file $out/${top}_$corner.lib]
        puts "views: $corner timing model written"
    }
    default {
        error "views: unknown step $step"
    }
}
