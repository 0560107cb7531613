ecc_part timing ECO on the routed partition
===========================================

Runs E2 to E4 took the routed database of run R2 (RTL of commit 12bd3da)
through ``flow/ecc_part/eco.tcl`` in a checkout of their own, pinned to
three cores. Run E1 had stopped in its detailed route. Two faults of the
stage caused that stop, and a third showed once the route finished. E4 is
the stage as it now stands.

Extraction rewrote the routing
------------------------------

E1 extracted the routed database in the session that went on to repair and
route it. ``extract_parasitics`` orders each wire from its driver before it
measures it and writes the ordered wire back into the database, and the
result is not the router's geometry. On R2 it rewrote the wires of 55,990 of the 56,009
nets. The port net ``sch_req_wdata[192]``, for example, went from 99 wire
entries to 19. E1's router then found broken nets all over the die:

.. code-block:: text

   Completing 30% with 1043671 violations.
   Error: checkConnectivity break, net sch_req_wdata\[192\]

The port buffer of that net and its two flops kept their place and master
through the repair and the legalization. In E2 to E4 the repair added 194
hold buffers and legalization moved no other cell.

The stage now extracts in a second OpenROAD session, which opens the saved
database, writes its SPEF and exits (``ECO_EXTRACT`` names the stage). The
session that repairs and routes never runs the extractor. E2's router
reached 30% of its first iteration with 215 markers.

Wires cut on a pin
------------------

E2 stopped in the same iteration on a cell that no step had touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_gearbox/line_a\[373\]$_DFF_P_/SE does not have access point

The flop, its scan enable net ``net10030`` and every neighbour had the place,
master and wire of R2. In R2's database that wire has two paths that meet at
(59.850, 120.915) um, on the flop's M2 SE pin. The router had cut the wire
there because x 59.850 um is the edge of one of its windows (15 windows of
7 gcells of 0.57 um). The pin's access point lies at x 58.869 um, in the
window to the west. Routing incrementally, the router also counts the pin in
the window east of the cut, finds no access point there and stops.

The stage now removes the wires of every net with a path end that lies on a
gcell line and on one of the net's pins, and routes those nets again with
the changes. On R2 that takes in 191 nets, ``net10030`` among them. Only 18
of them end on the edges of the first iteration's windows, but later
iterations shift the windows by whole gcells, so every gcell line counts.

Slack moved by the new route
----------------------------

E3 finished the route with no markers and hold at FF at 5.0 ps, and then
failed its own setup check:

.. code-block:: text

   [18:38:48] ecc_part: after the ECO: wns_slow_ps -120.5 hold_slow_ps 12.7 wns_fast_ps 136.3 hold_fast_ps 5.0 tns_ps -5235.1
   FAIL ecc_part: 13 endpoints miss setup after the ECO and did not before, for example {u_gearbox/dfi_wrdata[70]$_DFF_P_/D} ...

The 13 endpoints had between 0.0 and 1.0 ps before the round and lost
between 0.1 and 3.3 ps. Eleven of them are regfile write data inputs. Only
one of their worst paths passes through a net that was routed again, and
none through a new hold buffer. The loss therefore comes from the coupling
of rerouted neighbours or from the 20 or so clock nets among the 191 nets
cut on a pin, and the two were not told apart. The endpoints that were
already failing lost 162 ps in all, most of it on the same regfile inputs.

Every R cell of the kit has an L twin with the same LEF geometry (all 212
pairs differ only in name and threshold layer), so the stage now ends with a
threshold swap on the setup misses (``repair_timing -setup -sequence
vt_swap``). It keeps every pin and wire in place, needs no route, and the
extracted wires stay valid. On E3's database it swapped 74 cells in 99 s and
left 45 endpoints failing, none of them new.

Results
-------

E4 ran the whole stage in 55 minutes on three cores:

.. code-block:: text

   [19:14:23] ecc_part: routed: wns_slow_ps -120.6 hold_slow_ps 6.9 wns_fast_ps 136.2 hold_fast_ps -5.5 tns_ps -5062.2
   [INFO RSZ-0032] Inserted 194 hold buffers.
   [19:15:10] ecc_part: rerouting 388 nets
   [19:15:24] ecc_part: rerouting 191 more nets whose wires are cut on a pin
   [20:00:11] ecc_part: detailed route left 0 violations
   [20:04:20] ecc_part: after the ECO route: wns_slow_ps -120.5 hold_slow_ps 12.7 wns_fast_ps 136.3 hold_fast_ps 5.0 tns_ps -5235.1
   [INFO RSZ-0051] Resized 74 instances: 0 up, 0 up match, 0 down, 74 VT
   [20:06:34] ecc_part: after 74 swaps: wns_slow_ps -120.6 hold_slow_ps 12.7 wns_fast_ps 136.2 hold_fast_ps 5.0 tns_ps -1902.0
   [20:06:35] ecc_part: saved eco.odb

==============================  ============  ==============  ==============
figure                          R2 as routed  E4 after route  E4 after swaps
==============================  ============  ==============  ==============
WNS at SS (ps)                  -120.6        -120.5          -120.6
TNS at SS (ps)                  -5,062        -5,235          -1,902
endpoints failing setup at SS   294           307             45
new setup misses                              13              0
hold at SS (ps)                 6.9           12.7            12.7
hold at FF (ps)                 -5.5          5.0             5.0
DRC markers                     0             0               0
==============================  ============  ==============  ==============

Hold is read with the test controls free. The round added 194 hold buffers,
routed 388 nets on new or moved cells and 191 nets cut on a pin again, and
swapped 74 cells to the L flavour. The router's markers by iteration were
as follows:

==========  =====  ===  ===  ==  =  =  =
iteration   0      1    2    3   4  5  6
markers     1,695  140  112  12  2  2  0
==========  =====  ===  ===  ==  =  =  =

Of the run time, the router's pin access takes 16 minutes and its first two
iterations, which pass over the whole die, take 25 minutes.

Checks
------

The stage stops without writing ``eco.odb`` when the route leaves a marker
or a signal net without wires, when hold is below zero at either corner, or
when an endpoint misses setup that met it before the round. Each of these
checks was run on a bad input and stopped with its FAIL line: the closing
checks on figures with 3 markers, with hold at FF of -5.5 ps and with two new
misses, and the wire check on R2 with the wire of ``sch_req_wdata[192]``
removed. E3 stopped on the setup check for real. A failed extraction session
stops the stage as well.

Not checked
-----------

- The cut-on-pin rule only finds cuts on gcell lines and does not read the
  router's own access points, so a pin could still stop an incremental
  route in another way.
- The final stage and sign-off have not run on ``eco.odb``. Slew and
  capacitance of the rerouted nets, timing at TT and the other modes were
  not read in this stage.
- The leakage added by the swapped cells was not measured.
- The global router is left in incremental mode after the swaps, so the
  swapped cells keep the guides of R2. They still fit, since no pin moved.
- The clock gate enables still miss setup by 120 ps, which no metal-level
  round can repair.
- ``flow/lib/openroad.tcl`` sets four threads, so the three pinned cores
  run four.
- Two ECO rounds in one build folder write the same SPEF files and must not
  run at the same time.
- R2 comes from an older RTL than the current one.
