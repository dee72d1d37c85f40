Top, first floorplan and placement
==================================

The top was floorplanned and placed by hand with openroad, on partition
views written from the partition's global-route database (estimates).
Die 342.144 x 256.500 um (width over height 1.334), spine 45.36 um, side
gaps 6.0 um, north, south and middle channels 11.6 to 11.8 um. The two
constant banks sit at the west side of the spine's north part, mirrored
with pins east. The M7, M8 and M9 mesh joins the partitions' M6 pins, and
``check_power_grid`` passes. scripts/check_floorplan_top.tcl passed on
the floorplan and on the placed database.

Placement, ideal clocks::

    tns max -55485.02
    wns max -666.82

The worst endpoint is ``scan_en`` into ``u_part0/scan_en``, where the
partition's view asks for 668 ps of setup; the flow should time
``scan_en`` for hold only, as the sign-off holds it constant in each mode.
The worst real path is -233 ps in the crossbar, from
``u_shuffle/read_buffer[0]_reg`` to ``u_crossbar/out_data[29]_reg``: the
select register drives about 300 loads through four BUFx24 stages (about
540 ps), so it needs replicating in the RTL. The congestion estimate was
stopped at extra iteration 17 of 50 with overflow left, so no overflow
figure exists.

The placement used a build-only copy of the SDC that gives the reset pins
an input delay; without it ``check_constraints`` finds three unconstrained
endpoints at the synchronizers' first stages. The committed SDC still
lacks it.
