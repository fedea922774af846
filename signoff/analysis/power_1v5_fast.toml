# Func power and static drop of release 1.5 at the fast corner
include = "signoff/barometer_1v5.toml"

[power]
corner = "fast_1p32V_m40C"
