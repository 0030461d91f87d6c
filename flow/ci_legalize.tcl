# CI: a legalized copy of the global placement, for the checks that read cell places
#
# The global placement is not legal, and with the tracker region a few cells end it over
# the PLL's keep-out, which has no rows. The flow's detailed placement moves them onto
# rows. CI stops after the global placement, so it legalizes its own copy first.

read_db $::env(ODB)
detailed_placement
write_db $::env(OUT)
