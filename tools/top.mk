# Commands of the top's stages; flow/top/top.mk includes this file.
TOP_SYNTH = gatesyn tools/synth_top.tcl

# TOP_PNR STAGE_SCRIPT, with FLOW_STAGE set: stops at a query that matches nothing, and at
# the checks that tools/hooks/top_checks.tcl names for the stage.
TOP_PNR = FLOW_TOOL_SETTINGS=tools/late_settings.tcl FLOW_HOOK=tools/hooks/top_checks.tcl laypnr --no-guess -threads 4 -exit

TOP_PICTURE = QT_QPA_PLATFORM=offscreen openroad -gui
