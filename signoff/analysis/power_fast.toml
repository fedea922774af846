# Func power and static drop at the fast corner
include = "signoff/barometer.toml"

[power]
corner = "fast_1p32V_m40C"
