# Slice additions after global placement

# Stitch the scan chains by placement
source [file join [file dirname [info script]] ../common/scan_stitch.tcl]

# Add spare cells beside the address memories
source [file join [file dirname [info script]] ../common/spare_cells.tcl]
