The 18 markers of revision 2's scratch routing session
======================================================

Every build of revision 2 ends its scratch routing session
(``flow/rev2_route.tcl``) with 18 markers of the router's check, while the
check of the spliced database (``6_final.log``) finds none. Release-03
recorded both counts but did not trace the markers. Eco-05 traces them in a
rebuild of revision 2 from an empty build folder, in a clean clone of commit
``e5c195a``. Its final DEF has the digest of ``eco/release-1.2.sha256``, and
its edited DEF, net list and routing report are equal to those of the build
from which that digest was recorded.

The session writes its own check as ``6_rev2_route_drc.rpt``. All 18
markers lie on Metal1 and Via1 of the two tapped nets, in the host strip
between x = 641 and 698 um and y = 1472 and 1745 um:

===========  =====  ==========  ===========================================
Rule         Count  Net         Where
===========  =====  ==========  ===========================================
Min Area     8      net31 (4),  the Via1 landing of the old wire on each
                    net95133    pin that the scratch copy cut off the net
                    (4)
Short        8      the same    the same eight landings, against the cut
                                pin
Metal        1      net31       ``u_host._1613_/A1``, beside its landing
Spacing
Cut Short    1      net31       Via1 at (697.92, 1744.26) um on
                                ``input31/X``, the pin that the branch
                                starts from
===========  =====  ==========  ===========================================

``net31`` is ``hwdata[1]`` after its input buffer and ``net95133`` the
buffered copy of the video reset indicator. For each, the script keeps the
old wires as held special wires and disconnects every pin but the new one
and the pin nearest it, so that the router draws only the branch. The cut
pins are ``_2017_/A``, ``_1820_/B2``, ``_1613_/A1`` and ``_1593_/B_N`` of
``net31``, and ``load_slew95133/X`` (the driver), ``fanout101197/A``,
``_2295_/B2`` and ``_1567_/A`` of ``net95133``. Each still has the old
wire's Via1 landing on it. In the scratch copy that landing is a held shape
of the net on a pin of no net, so the check counts a short, and the landing
alone is below the Metal1 minimum area because it no longer merges with the
pin. Two lines of the report::

  violation type: Min Area
  	srcs: net:net31
  	bbox = (668.4950, 1672.7550) - (668.7850, 1672.9650) on Layer Metal1
  violation type: Short
  	srcs: net:net31 iterm:u_host._2017_/A
  	bbox = (668.4950, 1672.7550) - (668.7850, 1672.9650) on Layer Metal1

The cut short is the branch's own Via1 on ``input31/X``, drawn on top of
the old wire's Via1 at the same place. The splice leaves it out (``tap
net31: 1 shapes shared with the old wires left out`` in
``6_rev2_splice.log``), which is the fix of eco-03.

In the spliced database every pin is on its net again, and the old wires are
ordinary wires of the net, so a landing merges with its pin and no short or
spacing between them is counted. With the duplicate via left out, the check
of the final database finds 0.

Confirming run
--------------

We ran a scratch copy of the routing script from outside the repository, on
copies of the edited DEF and the net list, with the committed setup files.
Its only additions write the router's check as routed, then put the eight
cut pins back on their nets and write the check again. The routing script of
revision 2 was not changed.

=========================================  =======
Check                                      Markers
=========================================  =======
as routed (equal to the session's report)  18
the eight cut pins back on their nets      1
spliced database (``6_final.log``)         0
=========================================  =======

The first report has the same digest as the build's. The one marker left
after the pins are back is the cut short on ``input31/X``.

The markers are therefore an artefact of the scratch copy and mark no fault
in the layout. They are not a listed miss.

Not checked
-----------

* The two opens that the router's wiring check notes in the scratch copy
  after the pins are put back (the branch and the held old wire are separate
  wires there). The spliced database's own checks, the sign-off's routing
  check and the deck's DRC judge the joined wiring.
* Whether a later ECO that taps a net with a different pin shape gives
  markers of another kind. The script cannot tell an artefact of the cut
  from a fault of the branch, so each new tap needs the same trace.
