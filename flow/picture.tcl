# ============================================================================
# picture.tcl : picture of the final layout
# ============================================================================

source flow/platform.tcl

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
}
read_def $build_dir/final/final.def

# Fill, supply straps and signal wires hide the cells and macros at this size.
save_image -width 800 \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $build_dir/final/$design.png

# Close views of the level's own cells and wiring, where its settings name
# them (region name and box in um)
source flow/$design.tcl
if {[info exists picture_views]} {
    dict for {view box} $picture_views {
        save_image -area $box -width 800 \
            -display_option {{Instances/Physical/Fill cell} false} \
            -display_option {Nets/Power false} \
            -display_option {Nets/Ground false} \
            -display_option {Nets/Signal true} \
            -display_option {Nets/Clock true} \
            $build_dir/final/${design}_$view.png
    }
}
