# base revision: release 1.2 is a metal-only change on release 1.1's layout
[frozen]
start = "build/start-1.1/rce.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Cont", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the base revision went to early samples at release 1.1, so the fixes of release 1.2 reuse its placed cells, clock tree, pins, contacts and the masks from Via3 up, and change only Metal1 to Metal3 with Via1 and Via2, with spare cells (eco/release-1.2.txt)"
