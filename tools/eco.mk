# Commands of the ECO's stages; flow/eco/eco.mk names only the command below.

# ECO_PNR STAGE_SCRIPT: as TOP_PNR, except that the repair of the change may time the routed top on
# wire estimates (STA-9774). The change's nets have no wires yet, and the routed stage extracts.
ECO_PNR = FLOW_TOOL_SETTINGS=tools/late_settings.tcl FLOW_HOOK=tools/hooks/top_checks.tcl laypnr --no-guess --allow STA-9774 -threads 4 -exit
