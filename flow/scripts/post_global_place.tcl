# Spare groups first, so that their flops join the scan chains
source $::env(ACQ_FLOW)/scripts/spare_cells.tcl
source $::env(ACQ_FLOW)/scripts/scan_stitch.tcl
