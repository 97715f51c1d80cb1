set ecf_mode bypass
source [file join [file dirname [info script]] ecf_top.sdc]
