# REPAIR MARGINS
# Slack in ps that the repairs on routed wires aim for. The hold margin
# covers the gap between the flow's extraction and sign-off's.
set setup_margin 5
set hold_margin 10
