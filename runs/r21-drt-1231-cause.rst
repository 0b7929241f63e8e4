r21: cause of DRT-1231 in the ECO reroutes
==========================================

Every ECO reroute so far stopped in the first pass of detailed_route (r11,
r12 and r16)::

  [ERROR DRT-1231] Pin u_registers/rolloff\[3\]$_DFFE_PN0P_/RESET_B does not have access point
  [ERROR DRT-1231] Pin u_window/u_position/armed$_DFFE_PN0P_/RESET_B does not have access point

Run r21 traced it on copies of r17's databases, at six threads. The released
database holds the fault, and the ECO's edits play no part: a plain
detailed_route on r17's unchanged eco.odb stopped on the same two pins after
377 s.

Cause
-----

The router's first pass works in windows of seven gcells (48.3 um) counted
from the grid origin, and writes each routed wire back cut at the window
edges, the piece that starts at an edge having no extension. Both flops stand
10.120 um west of such an edge, and the RESET_B met1 port of sdfrtp ends
10.175 um into the cell, so 55 nm of the pin lie past the edge. Each reset
net runs along the pin's own met1 track over the pin and is cut right on it
(r17's final DEF)::

  net10271  met1 ( 2076670 1224850 0 ) ( 2076900 * )  met1 ( 2076900 1224850 0 ) ( 2084950 * 0 )
  net10213  met1 ( 1014070 1130670 0 ) ( 1014300 * )  met1 ( 1014300 1130670 0 ) ( 1014990 * )

An incremental route visits every window in its first pass, routed nets
included. The east window sees a wire end without extension on the pin and
takes the pin as one of its terminals, but every access point of the pin
(x 2073.370, 2076.810 and 2073.450 um for armed) lies in the west window, so
the router stops. The route stage never stops here, because its first pass
takes terminals from the global-route pin points and its later passes visit
only windows with violations. This reading follows the OpenROAD router's
source (FlexDR_init.cpp), whose stored copy may differ slightly from the
installed build.

Ruled out: placement (the stop comes without any edit), stale access points
(a fresh pin_access left every connected pin with a preferred access point),
and wires or shapes over the pins (the access points exist; only their window
is wrong). The retry that the release's ECO used to make could not work,
because a stopped detailed_route loses every wire.

Fix
---

eco/pin_access.tcl finds such cuts: a wire piece without extension that ends
on a pin of its own net, in a first-pass window that holds none of that
pin's access points. It reported exactly the pins that the router stopped on
in every database on record:

=====================  ==================  ========================
database               pins found          router's stop
=====================  ==================  ========================
r11 route              armed               armed (r11 ECO)
r12 route              armed               armed (r12 ECO)
r16 route              rolloff[3], armed   rolloff[3], armed
r17 eco                rolloff[3], armed   rolloff[3], armed
r17 after the fix      none                none
=====================  ==================  ========================

The functional ECO (eco/functional_eco.tcl) removes the wires of those nets
together with the changed ones, so that the router lays them afresh from the
global-route pin points. The release's flow scripts stay as they ran.

======================================  ==========  ===========================
trial (inv_1 to inv_4 beside armed)     route time  result
======================================  ==========  ===========================
r17 eco.odb, no fix                     344 s       DRT-1231 on both pins
r17 eco.odb, with the fix               507 s       83 to 0 violations in 7
                                                    passes, 0 antenna nets
r17 final.odb, fill removed, with fix   485 s       0 violations, 0 antenna
                                                    nets
======================================  ==========  ===========================

About 4 min 20 s of each route is pin access, and the search takes 11 to 24 s.

Not checked
-----------

* Later router passes shift their windows, and the search covers only the
  first pass.
* The search uses the preferred access points and the net's own vias, since
  Tcl cannot read the others. It may report a net too many.
* On a reloaded database the first pass also finds 48 to 83 met1 and met2
  spacing violations, mostly between clock trunk nets with the tree's
  non-default rules and their neighbours, that the route stage did not
  report at its end. The router clears them by rerouting about 47 nets, 17 of
  them clock nets, which set_dont_touch does not prevent. Why they appear was
  not found. Clock skew and hold are therefore checked again after every ECO.
