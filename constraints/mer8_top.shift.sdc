# the four-channel level's constraints hold for the derivative, whose clocks, modes and port
# budgets are the same
source [file join [file dirname [info script]] mer_top.shift.sdc]
