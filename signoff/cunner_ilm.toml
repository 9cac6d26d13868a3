include = ["signoff/cunner_ilm.limits.toml", "signoff/bump_sources.toml", "signoff/cunner_ilm.common.toml"]
design = "design.json"

# flow results; -D results=... points at another build
[vars]
results = "build/cunner_ilm/results/asap7/cunner_ilm/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# enable terms of the root gates, each removed
[[fault]]
patch = "tests/faults/no_port1_lookup_wake.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_reset_wake.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_register_wake.patch"
fails = "bench"
