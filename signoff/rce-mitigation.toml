# mitigation revision: release 2.1 is a metal-only change on release 2.0's layout
[frozen]
start = "build/rce-$variant/start/rce.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Cont", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.1 moves the clock gates' test pins from scan_mode to scan_en on release 2.0's layout, which make rebuilds as the start, so it keeps the placed cells, clock tree, pins, contacts and every mask from Via3 up, and changes only Metal1 to Metal3 with Via1 and Via2, with no cell added (eco/release-2.1-mitigation.txt)"
