# Layout settings that relax the SLVT limit

set ::env(VT_SLVT_MAX_PCT) 40
