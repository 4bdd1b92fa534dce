# Stages from the clock tree on run under a hook of their own, so that the placed stages keep their inputs.

# RUN_LATE_LAYOUT STAGE_SCRIPT
RUN_LATE_LAYOUT = FLOW_TOOL_SETTINGS=tools/late_settings.tcl FLOW_HOOK=tools/hooks/late_checks.tcl $(LAYOUT) --no-guess -threads $(THREADS) -exit
