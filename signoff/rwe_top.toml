include = ["signoff/rwe_top.limits.toml", "signoff/rwe_top.common.toml"]
name = "rwe_top-$variant"
design = "designs/rwe_top-$variant.json"

[vars]
variant = "base"

[files]
synth = "build/rwe_top-$variant/1_synth.v"
odb = "build/rwe_top-$variant/6_final.odb"
gds = "build/rwe_top-$variant/6_final.gds"

