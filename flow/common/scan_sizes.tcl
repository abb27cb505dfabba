# Synthesis must not map flops to scan flops, but timing repair may resize the SDFH that
# replaced them. Placement keeps SDF* out, since its slew repair then picked RVT scan flops.
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*]
