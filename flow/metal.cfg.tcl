# Metal-only ECO settings

# Slack report
# The stage lists every endpoint whose setup or hold slack the new wires took
# down by more than this, in ps, since coupling to a rerouted net can slow a
# path that no edit touches.
set metal_slack_report 0.5
