include = ["signoff/rce.limits.toml", "signoff/power_sources.toml", "signoff/rce-$variant.toml", "signoff/rce-common.toml"]
name = "rce-$variant"
# release 2.1's RTL, patched from release 2.0's by make (flow/eco_rtl.mk)
design = "build/rce-$variant/eco_rtl/design-$variant.json"

[files]
synth = "build/rce-$variant/eco_synth/rce.v"

[vars]
variant = "base"
