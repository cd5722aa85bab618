# PINS
# Every signal pin stands where release 1.1's committed abstract has it, so that revision 3 is a drop-in for it.
set pin_reference [file normalize [file join [file dirname [info script]] .. .. views gcr.lef]]
