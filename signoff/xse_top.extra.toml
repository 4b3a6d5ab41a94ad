include = "signoff/xse_top.base.toml"
design = "design.json"

# IHP's extra rules on the release GDS, run alone with --only drc
[files]
synth = "build/synth/xse_top.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[decks]
extra_rules = true
