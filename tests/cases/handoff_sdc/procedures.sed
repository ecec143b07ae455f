# The written file sourcing the sign-off's procedures again.
1i source /opt/signoff/sdc.tcl
