# Func power and static drop of release 1.5 at the slow corner
include = "signoff/barometer_1v5.toml"

[power]
corner = "slow_1p08V_125C"
