# Commands of the hand-off sessions; flow/top/handoff.mk names only the command below.

# RUN_HANDOFF SCRIPT, with the script's inputs set in the environment: one session on two threads,
# which stops at any message that tools/hooks/handoff_checks.tcl does not let pass.
RUN_HANDOFF = FLOW_HOOK=tools/hooks/handoff_checks.tcl FLOW_THREADS=2 laypnr --no-guess -threads 2 -exit
