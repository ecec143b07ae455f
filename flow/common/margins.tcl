# REPAIR MARGINS
# Slack in ps that the last repairs on routed wires aim for. Both cover the
# gap between the flow's extraction and sign-off's: on the top's crossbar
# ends near zero, sign-off read setup up to 18 ps worse than the flow.
set setup_margin 20
set hold_margin 10
