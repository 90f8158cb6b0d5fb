# ============================================================================
# picture.tcl : the release 1.1 partition with its new cells marked
# ============================================================================
# Cone cells and new registers of the functional ECO in one colour, spare
# cells in another, over the layout without fill and wires.

source flow/platform.tcl

set build_dir $::env(BUILD_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build_dir/final/final.def

select -type Inst -name eco1_* -highlight 0
select -type Inst -name u_regs.discarded_count* -highlight 0
select -type Inst -name u_regs.slot_discarded_flag* -highlight 0
select -type Inst -name spare_* -highlight 3
save_image -width 800 \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(PICTURE)
exit
