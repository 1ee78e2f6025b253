include = "signoff/hwange_txa.toml"

[frozen]
start = "build/pnr/7_eco.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "a metal-only change on the routed base: spare cells rewired, no cell added, moved or removed"
