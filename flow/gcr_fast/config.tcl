# GCR_LP SETTINGS
# The speed grade starts from the low-power implementation's lanes, tree and pins.
source [file join [file dirname [info script]] .. gcr_lp config.tcl]
