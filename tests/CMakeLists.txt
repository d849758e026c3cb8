# Engine unit tests

find_program(TCLSH_PROGRAM NAMES tclsh8.6 tclsh REQUIRED)
find_program(TIMEOUT_PROGRAM timeout REQUIRED)

set(QSKEW_CASES
    sram_basic
    dr1_shared_leaf
    dr2_tap_across
    dr3_floors
    dr6_mean_shift
    dr6_port_skew
    dr6_port_arcs
    port_budget_views
    dr7_chain
    dr7_step
    dr7_area
    area_retreat
    area_retreat_three
    dr10_slew_cap
    fixed_arc_below_guard
    side_shift_fixed_reference
    tree_hold_allowance
    max_steps_cap
    mode_shared_tree
    bad_unknown_record
    bad_field_count
    bad_undeclared_id
    bad_missing_limit
    bad_version
    bad_number
    bad_reference_block
    bad_reference_field
    determinism
    report_one_block
    program_rounding
    program_side_shift
    program_area_choice
    program_tie
    program_area_cause
    route_passing_target
    tree_passing_target
    r4_move_side_shift
    r4_tap_load
    r4_leaf_load
    load_cap_pair
    load_slew_pair
    load_over_start
    load_over_start_cap
    load_offset
    bad_added_no_load
    bad_load_fields
    bad_load_number
    bad_load_net
    move_off_side_shift
    move_onto_side_shift
    exclude_instance
    exclude_no_match
    exclude_pin_move
    exclude_pin_base
    bad_exclude_header
    bad_exclude_version
    bad_exclude_block
    bad_exclude_no_name
    bad_exclude_no_reason
    node_shared_leaf
    node_shared_leaf_both
    node_gate_enable
    node_gate_pin_resize
    node_gate_unfixed
    node_gate_fixed
    node_move_out
    node_resize_load
    node_bad_insert
    node_bad_resize_instance
    node_bad_resize_two
    node_bad_side_net
    node_bad_pin_register
    node_bad_pin_node
    node_bad_gate_net
    node_bad_net
    node_bad_port_register
    node_bad_arrival
    node_bad_launch
    node_bad_capture
    node_bad_mean
    node_bad_flags
)

# Add one test for each case folder
foreach(case IN LISTS QSKEW_CASES)
    add_test(NAME solve_${case}
        COMMAND ${TCLSH_PROGRAM} ${CMAKE_CURRENT_SOURCE_DIR}/unit/run_case.tcl
                $<TARGET_FILE:qskew>
                ${CMAKE_CURRENT_SOURCE_DIR}/cases/${case}
                ${CMAKE_CURRENT_BINARY_DIR}/solve/${case})
    set_tests_properties(solve_${case} PROPERTIES LABELS engine TIMEOUT 300)
endforeach()


