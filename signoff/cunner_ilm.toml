include = ["signoff/cunner_ilm.limits.toml", "signoff/bump_sources.toml", "signoff/cunner_ilm.common.toml"]
design = "design.json"

# flow results; -D results=... points at another build
[vars]
results = "build/cunner_ilm/results/asap7/cunner_ilm/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Release 2.0 drops into the chip in release 1.2's place, so release 1.2's outline and pins are
# kept. The database is not committed, so the start is a DEF of its die, rows, macros and pins
# (make outline-def).
[frozen]
start = "signoff/release_1_2_outline.def"
keep = ["pins", "outline"]
reason = "release 2.0 respins every layer inside release 1.2's outline and pins, which the chip is built around"
