include = ["signoff/rce.limits.toml", "signoff/power_sources.toml", "signoff/rce-$variant.toml", "signoff/rce-common.toml"]
name = "rce-$variant"
design = "design-$variant.json"

[vars]
variant = "base"
