# Func power and static drop at the slow corner
include = "signoff/barometer.toml"

[power]
corner = "slow_1p08V_125C"
