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

# Release 2.0 drops into the chip in release 1.2's place, so release 1.2's outline and pins are
# kept. The database is not committed, so the start is a DEF of its die, rows, macros and pins
# (make outline-def).
[frozen]
start = "signoff/release_1_2_outline.def"
keep = ["pins", "outline"]
reason = "release 2.0 respins every layer inside release 1.2's outline and pins, which the chip is built around"

# Workload power is bounded by release 1.1's figure as the budget rounds it. Releases 1.1 and 1.2
# read 38.1932 and 38.194 mW, so they fail it.
[[goal]]
figure = "power_mw"
max = 38.19
