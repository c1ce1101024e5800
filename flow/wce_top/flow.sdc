# The flow times the main mode with scan_en left free, so that repair buffers
# the enable net and sees the shift paths. The sign-off modes hold it low or
# high by case analysis.
set scan_enable_free 1
source [file join [file dirname [info script]] .. .. constraints wce_top full_rate.sdc]
