# Steps on the built tree, column derivative

# Add the spare flops
# A dont_touch flop stops the tree builder, so the spare flops join only now.
source [file join [file dirname [info script]] spare_flops.tcl]

# Stitch the chains along the tree's leaves
source [file join [file dirname [info script]] scan_stitch.tcl]
