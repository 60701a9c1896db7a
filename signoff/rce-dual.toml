include = ["signoff/rce-dual.limits.toml", "signoff/power_sources-dual.toml", "signoff/rce-$variant.toml", "signoff/rce-common.toml"]
name = "rce-$variant"
design = "design-$variant.json"

[vars]
variant = "dual-base"
