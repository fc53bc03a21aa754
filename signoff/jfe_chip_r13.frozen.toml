[frozen]
start  = "build/eco/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.3 ECO"
except = []
