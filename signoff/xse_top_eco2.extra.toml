include = "signoff/xse_top.base.toml"
design = "build/eco2/design.json"

# IHP's extra rules on the ECO's GDS, run alone with --only drc
[files]
synth = "build/eco2/synth/xse_top.v"
def = "build/eco2/pnr/final.def"
gds = "build/eco2/pnr/final.gds"

[decks]
extra_rules = true
