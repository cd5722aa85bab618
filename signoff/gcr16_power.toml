# POWER
# The chip's supply points on gcr16's TopMetal1 straps, from make power-sources DESIGN=gcr16 on its final
# database. They are written once the derivative's layout is routed.
