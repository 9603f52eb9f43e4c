read_db $::env(STAGE_IN)
source $::env(PROJECT_DIR)/flow/scripts/liberty.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# fill
# plain fillers of each threshold flavour, since decap cells dropped in after routing can break spacing to the wires
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

# database, layout and netlist, written ahead of extraction, which drops the router's patches
write_db $::env(STAGE_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)

# parasitics
# the kit has one set of extraction rules, so a single final.spef serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(BUILD_DIR)/final.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# constraints on the built tree, read after the wires, as sign-off reads them, since the port delays' reference
# register is chosen when they are read
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scripts/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# slack, tree and size
puts [format "final: setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps TNS %.1f ps at fast" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
puts [format "final: hold WNS %.1f ps at slow, setup WNS %.1f ps at fast" \
  [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -max]]
report_design_area
sta::redirect_file_begin $reports/final_cells.txt
report_cell_usage
sta::redirect_file_end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/final_paths_slow.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/final_hold_fast.txt
source $::env(PROJECT_DIR)/flow/scripts/top_clock_report.tcl
clock_report final $reports
