Views of the sign-off
=====================

The first early check (early-01) ran on the DEF of place-04 and stopped
before any timing::

  [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
  [ERROR ODB-0421] DEF parser returns an error!

The flow had read the kit's technology LEF, whose via rule for TopVia1 is
``viaTop1Array``. The sign-off reads the platform's technology LEF, where
the same rule is ``viagen56`` with other enclosures, and the platform's cell
LEF and Liberty. The flow now takes the same files (place-05).

Place-05 then showed 88 max_capacitance misses, all on the read data pins of
the spectrum SRAM and the two history copies, with a limit of 0.00 pF. The
platform's Liberty of those two SRAM cells gives ``max_capacitance :
"6.4e-14"``, in farads where the library's unit is the picofarad. The
sign-off reads a corrected copy of these files, equal to the kit's own, so
the flow now reads the kit's Liberty for every SRAM (place-06).

=====================  ==========  ==========  ==========
Run                    place-04    place-05    place-06
=====================  ==========  ==========  ==========
Views                  kit         platform    platform, kit SRAM Liberty
Setup WNS (slow)       -0.083 ns   -0.082 ns   -0.082 ns
max_capacitance        0           88          0
Early check            ERROR       not run     not run
=====================  ==========  ==========  ==========
