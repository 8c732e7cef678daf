include = ["signoff/vp8_inter.limits.toml", "signoff/vp8_inter.sources.toml", "signoff/vp8_inter.design.toml"]

[files]
synth = "build/vp8_inter/synth.v"
def = "build/vp8_inter/final.def"
gds = "build/vp8_inter/final.gds"
