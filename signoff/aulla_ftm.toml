# Aulla-FTM sign-off, flat block, at the specification's 1.0 GHz

include = ["signoff/aulla_ftm.limits.toml", "signoff/aulla_ftm.power.toml", "signoff/aulla_ftm.common.toml"]
design = "design.json"

# Modes
# Both read the specification's core period, whatever period the build
# left in the environment.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "1000" }
