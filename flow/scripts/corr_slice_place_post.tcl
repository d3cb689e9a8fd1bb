# after global placement: each input's first cell at its pin, then supplies
source [file join $::env(CORR_SLICE_HOOKS) corr_slice_pin_buffers.tcl]
corr_slice_pin_buffers
source [file join $::env(CORR_SLICE_HOOKS) corr_slice_global_connect.tcl]
