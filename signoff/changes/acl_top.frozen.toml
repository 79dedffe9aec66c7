# A change in metal only, on the base's routed top
[frozen]
start = "$base/acl_top/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline", "ports"]
reason = "the change is made in metal alone: every cell of the base keeps its master, place and orientation, and only the edited nets are routed again"
