# Aulla-FTM sign-off, flat block, at the 1.1 GHz grade's 909 ps

include = ["signoff/aulla_ftm.limits.toml", "signoff/aulla_ftm.power.toml", "signoff/aulla_ftm.common.toml"]

# design.json with clk at 0.909 ns, so that the bench, the workload and its
# power run at the grade's clock (scripts/design_grade.py writes it)
design = "design-1g1.json"

# Modes
# Both read the grade's core period, whatever period the build left in the
# environment.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "909" }

# Grade
[[goal]]
figure = "period_ns"
max = 0.909
