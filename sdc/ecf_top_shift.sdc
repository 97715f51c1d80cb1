set ecf_mode shift
source [file join [file dirname [info script]] ecf_top.sdc]
