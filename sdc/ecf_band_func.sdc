set ecf_mode func
source [file join [file dirname [info script]] ecf_band.sdc]
