kind = "block"
kit = "asap7"

# snoop budgets of the floorplan revision
# This file must be included ahead of cdu.limits.toml, because the first entry that matches a port binds.
[[timing.port]]
name = ["snp0_*", "snp1_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
