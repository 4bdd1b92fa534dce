# Simulation checks of the RTL, the top's netlist and the placed tile; the Makefile names only the RUN_* commands below.

# RUN_FOUR_STATE WORK_DIR [GATE_WRAPPER]
RUN_FOUR_STATE = tools/four_state.sh

# RUN_SCAN_SHIFT NETLIST WORK_DIR
RUN_SCAN_SHIFT = tools/scan_shift.sh

# RUN_TOP_SCAN_SHIFT TOP_NETLIST TILE_NETLIST WORK_DIR
RUN_TOP_SCAN_SHIFT = tools/top_scan_shift.sh

# RUN_RESET_WINDOW TOP_NETLIST WORK_DIR [SYNCHRONIZER_SOURCE]
RUN_RESET_WINDOW = tools/reset_window.sh
