# Parasitics of a routed database, in a session of its own
# Extraction changes the router's patches in the session's database, so the
# database it reads is never written back.
source flow/config.tcl
read_db $::env(RGS_EXTRACT_DB)
extract_routed
write_spef $::env(RGS_EXTRACT_SPEF)
write_corner_spefs $::env(RGS_EXTRACT_SPEF)
