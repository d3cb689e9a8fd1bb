# the interrupt ECO's shift mode: the released constraints, then the
# interrupt's budget
source [file join [file dirname [info script]] .. constraints efate_corr_shift.sdc]
source [file join [file dirname [info script]] efate_corr_irq.sdc]
