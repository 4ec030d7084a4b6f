gunwale-hsr integration notes
=============================

``gunwale_hsr`` is one flat hard block, placed once in each shader core. It is
a 2:1 rectangle, long side north. In run r20 the die is 253.80 x 129.06 um
(32,755 um2) around a core of 249.48 x 124.74 um, and the LEF of the run that
is handed off gives the exact outline. The north edge carries the triangle,
quad and kill ports and should face the core's setup and launch logic. The
west edge carries the register port, the clocks, the resets and scan. The south
and east edges have no pins. The ports and their behaviour are specified in
gunwale-hsr interface.

The figures in these notes come from run r20, the layout of the RTL of
5a6fe5b that release 1.2 hands off, made by the flow of commit 3de45ee. Its
final database is not signed off. Sign-off ends SIGNOFF OPEN: setup at SS
misses by 26.8 ps on 23 of 29,511 endpoints (0.29 ns in all), all into the
coarse setup stage (worst ``u_tri_in.main_data[291]_reg`` to
``u_coarse.u_setup.first_plane[31]_reg``). Slew is within the 320 ps limit at
every corner (316.4 ps at worst, at SS), and hold, port register skew,
register clock pin slew, IR drop, DRC, LVS and equivalence pass.

The outline, clock and slack figures are printed by ``make
integration-figures`` (``scripts/integration_figures.tcl``) from the final
database and the SPEF that the finishing stage extracted from it, in one
OpenROAD session per corner with the ``func`` constraints. ``FIGURES_DB`` and
``FIGURES_SPEF`` name another database and its SPEF. The script only prints
figures. Sign-off judges the slack, and ``make check-physical`` judges the
clock tree, so their reports decide whether a figure below passes.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/views``, or into the folder that ``VIEWS`` names, with ``BUILD`` naming
the flow's build folder. No view is committed. Every view that depends on a
corner is written in an OpenROAD session that loads that corner alone, because
with both corners loaded the fast timing model takes the slow delays. Every
session reads the parasitics that the finishing stage extracted from the final
database.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - files
     - how it is made
     - what it leaves out
   * - GDS
     - ``gunwale_hsr.gds``
     - The finishing stage streams the final DEF with the kit's cell layouts,
       and the views step copies it.
     - The SRAM macros have no layout of their own in this kit, so the ten
       ``fakeregfile_128x64`` and ``fakeregfile_64x64`` cells are placed but
       stay empty. Their layout must come from the memory's own views.
   * - LEF
     - ``gunwale_hsr.lef``
     - ``write_abstract_lef`` on the final database. Its obstructions are
       replaced by the whole outline on M1 to M8.
     - Nothing inside the block is drawn. Pins are as placed, the signal pins
       on M4 (west) and M5 (north) and VDD and VSS on M9. M1 to M7 carry the
       block's signals and M8 its own mesh, so all eight are blocked, and M9
       holds only the supply pins.
   * - Liberty
     - ``gunwale_hsr_ss.lib`` (SS, 0.63 V, 100 C) and ``gunwale_hsr_ff.lib``
       (FF, 0.77 V, 0 C)
     - ``write_timing_model`` with the extracted parasitics and the ``func``
       constraints, one corner per session. The clock ports have no driving
       cell there, so the core's clock driver is counted once, at the top.
     - Only the ``func`` mode and only the ports: no internal path, no power.
       Arcs are tables over output load, at the input slew of the
       ``BUFx2_ASAP7_75t_L`` driver. The library comment names every port
       whose arcs start or end at a register file, and so rest on its
       typical-only model. In run r20 there is none.
   * - netlist
     - ``gunwale_hsr.v``
     - ``write_verilog`` on the final database, without fillers, with the
       scan chains stitched
     - No supply connections. Tap cells stay in as instances.
   * - SPEF
     - ``gunwale_hsr_ss.spef`` and ``gunwale_hsr_ff.spef``
     - The finishing stage's extraction of the final database, copied under
       both names.
     - The kit has one set of extraction rules, so the two files are the same
       and the corners differ in cells only.
   * - SDC
     - ``gunwale_hsr_func_ss.sdc``, ``gunwale_hsr_func_ff.sdc``,
       ``gunwale_hsr_shift_ss.sdc`` and ``gunwale_hsr_shift_ff.sdc``
     - Each mode's constraints, read on the routed block at one corner and
       written out by ``write_sdc``.
     - The port budgets count from the register clock pin nearest the mean
       arrival at that corner (``-reference_pin``), as sign-off takes it in
       ``func``, so they hold for this database only.
   * - pin list
     - ``gunwale_hsr_pins.csv`` and ``gunwale_hsr_pins.rst``
     - ``flow/views_pins.tcl`` on the final database, every pin with its edge,
       layer and centre, and the tables under `Pins`_
     -

Each mode session also writes the worst slack of each port group and between
the two clocks at its corner, to ``reports/7_interface_slack_MODE_CORNER.txt``
in the build folder (``7_interface_slack_func_ss.txt``, for example). Those
reports group the ports by interface and count every path between the clocks,
ports included, so the tables below come from ``make integration-figures``
instead.

In ``shift`` OpenSTA passes no rising edge through a clock gate whose test
enable is held at 1, so the ``shift`` sessions see only the ``clk`` registers
that no gate clocks. The ``shift`` SDCs therefore count their budgets from one
of those registers (``u_tri_in.main_tile[2]_reg`` at SS in run r20), where
sign-off, which times the gated registers too, takes the register nearest the
mean of all of them. The ``shift`` slack reports leave the gated
registers out, so sign-off's ``shift`` figures are the ones to use.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - 0.88889 ns (1.125 GHz)
     - 10 ns
     - everything but the register interface
   * - ``aclk``
     - 1.77778 ns (562.5 MHz)
     - 10 ns
     - AXI4-Lite slave and configuration registers

``aclk`` must come from the same source as ``clk``, at 2:1, with their rising
edges aligned at the block's pins. The block times them as one synchronous pair
with no exception between them, and a path between the two domains gets one
``clk`` period. The block builds both trees inside, and pads the ``aclk`` tree
at its port so that both clocks reach their registers at about the same time.

.. list-table:: Insertion delay to the register clock pins, run r20, extracted
   :header-rows: 1

   * - clock
     - corner
     - mean (ps)
     - earliest (ps)
     - latest (ps)
   * - ``clk``
     - SS
     - 382.1
     - 342.5
     - 427.5
   * - ``clk``
     - FF
     - 228.9
     - 205.1
     - 254.4
   * - ``aclk``
     - SS
     - 414.3
     - 405.7
     - 449.7
   * - ``aclk``
     - FF
     - 242.5
     - 233.8
     - 244.3

The figures are those of ``make integration-figures`` on run r20, and ``make
check-physical``, which judges them, reads the same from its own extraction.
The means are the arrivals that sign-off counts the port budgets from. The
``clk`` spread misses the block's own skew goal of 60 ps at SS (85.0 ps) and
meets it at FF (49.3 ps). The ``aclk`` spread meets it at SS (44.0 ps) and at
FF (10.5 ps). The latest pin of both clocks is over the 400 ps insertion goal
at SS. These are open items of the physical check.

The scan lockup latch (``scan_lockup_0``) opens on the falling edge, and the
tree passes a fall more slowly than a rise at SS. The latch therefore takes
its ``aclk`` from the input net of its leaf buffer, one level above the leaf.
It is the latest ``aclk`` pin at SS (449.7 ps) and so sets the ``aclk`` spread
there (44.0 ps). At FF it is the earliest ``aclk`` pin (233.8 ps). The
``aclk`` mean is 32.2 ps later than the ``clk`` mean at SS and 13.6 ps later
at FF, which the hold slack from ``clk`` to ``aclk`` below reflects.

The Liberty views carry the tree as minimum and maximum clock-tree-path arcs on
``clk`` and ``aclk``. The minimum (236 ps on ``clk`` at SS) lies below the
earliest register because it also counts clock pins that are clocked ahead of
the registers, such as those of the clock gates.

Skew between the two clock pins at the top is taken from the
register-to-register paths between the domains. In run r20 the worst hold
slack from ``clk`` to ``aclk`` registers is 6.5 ps at FF (a counter into
``u_csr.s_axi_rdata[17]_reg``), and from ``aclk`` to ``clk`` registers 19.5 ps
at FF. Setup between the domains has at least 248.5 ps of slack at SS, from
``aclk`` to ``clk``, and 440.5 ps from ``clk`` to ``aclk``. At the pins
``aclk`` may therefore lag ``clk`` by at most 6.5 ps and lead it by at most
19.5 ps.

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both
are active low and may be asserted and released asynchronously. Each reaches
only the first flop of its own two-flop synchronizer, and the constraints bound
that path by one period of its clock, with no hold check.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - reset
     - held low for at least
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
   * - ``aresetn`` alone
     - 4 ``aclk`` cycles
   * - both together
     - 4 ``aclk`` cycles (8 ``clk`` cycles)

The 4 cycles are one edge of margin for the first sample, two edges through the
synchronizer and one edge of synchronous reset. No pipeline has to drain, so
the length does not grow with the pipeline depth. A domain is in reset from the
second edge of its clock that samples its reset low to the second edge that
samples it high, and no port of that domain accepts a transfer in between.
``tri_ready``, ``quad_valid`` and ``kill_valid`` are low from the second ``clk``
edge that samples ``rst_n`` low. ``s_axi_bvalid`` and ``s_axi_rvalid`` are low
in every cycle in which ``aresetn`` is low, and the AXI readies from the second
``aclk`` edge that samples it low. A transfer presented during the reset waits
for its ready. ``tri_ready`` rises at the third ``clk`` edge that samples
``rst_n`` high, so the first triangle transfer is at the fourth.
``s_axi_arready`` is high from the second ``aclk`` edge that samples
``aresetn`` high, so a read address is accepted from the third edge, and AW
and W from the fourth.

A reset of one domain alone is allowed, but it has effects outside the block:

* ``rst_n`` alone clears the work in flight, the queues and the counters, and
  the tile becomes as after a tile start with the registers' current values.
  The registers and the AXI port are not touched. Tags restart at 0, and no
  quad, marker or kill comes for the interrupted work, including a triangle
  accepted at the first or second edge that samples ``rst_n`` low.
  Shader launch must be reset with the block, or must drop the quads of the
  interrupted tile.
* ``aresetn`` alone returns CONTROL, CLEAR_DEPTH and CLEAR_STENCIL to their
  reset values and drops any AXI response not yet given, so the AXI master
  must be reset with it. The ``clk`` domain goes on with the copy that its
  tile start took, and the counters keep their values. The registers take
  their reset values at the third ``aclk`` edge that samples ``aresetn`` low.
  A tile start accepted at or before that edge copies the old values, and one
  accepted later copies the reset values.
* When both rise together, the ``clk`` domain leaves reset before the ``aclk``
  domain, and its copy holds the registers' reset values. When both fall at
  one edge and each is held for its own minimum only, the ``clk`` domain
  leaves reset first and a triangle before the first tile start may use the
  old or the reset values. A tile start accepted after that copies the reset
  values.

The bench runs ``reset_clk``, ``reset_axi`` and ``reset_both`` apply each case
at the minimum length in mid-traffic, with an access in the first cycle after
the reset (gunwale-hsr verification, section Runs).

Ports
-----

The budgets are the delays outside the block, counted from the mean clock
arrival at the block's registers, with every input driven by
``BUFx2_ASAP7_75t_L`` and every output driving 5 fF. They are those of the
``func`` constraints and of the sign-off limits. The smallest delay is 0 on
every port. The slack is that of run r20, setup at SS and hold at the worse of
SS and FF (FF on every row).

.. list-table:: Port budgets in ``func`` and slack in run r20
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
     - setup slack at SS (ps)
     - hold slack, worst corner (ps)
   * - ``tri_valid``, ``tri_cmd``, ``tri_data``
     - ``clk``
     - 355
     -
     - 58.3
     - 9.1
   * - ``tri_ready``
     - ``clk``
     -
     - 355
     - 183.0
     - 64.5
   * - ``quad_ready``
     - ``clk``
     - 400
     -
     - 11.1
     - 18.8
   * - ``quad_valid``, ``quad_data``
     - ``clk``
     -
     - 400
     - 72.3
     - 42.3
   * - ``kill_*``
     - ``clk``
     -
     - 400
     - 47.0
     - 48.0
   * - ``s_axi_*`` inputs
     - ``aclk``
     - 900
     -
     - 155.5
     - 8.1
   * - ``s_axi_*`` outputs
     - ``aclk``
     -
     - 900
     - 460.7
     - 44.6
   * - ``scan_in``
     - ``clk``
     - 400
     -
     - 130.9
     - 19.6
   * - ``scan_out``
     - ``clk``
     -
     - 400
     - 116.1
     - 43.5

Every port group of run r20 has positive slack at both corners. The smallest
margins are setup on ``quad_ready`` at SS (11.1 ps, into the quad queue's
``u_out_queue.prefetch_count[2]_reg``), and hold on the register inputs
(8.1 ps) and the triangle inputs (9.1 ps) at FF. In ``shift`` the scan ports
have 2,000 ps each way and the other budgets stay as above. Sign-off finds
hold met in ``shift`` at every corner (+1.8 ps at worst, at FF).

A stronger load or a weaker driver takes time from the block's side.
``quad_ready`` goes straight into the load enable of the quad output register,
because a registered copy would halve the output rate, so launch must deliver
it within its 400 ps. The kill port has no ready, and launch must take a kill
in any cycle. ``scan_en`` is static in each mode and is not timed as data.

Pins
----

The north edge carries the triangle pins over its west two thirds and the quad
and kill pins over its east third, in port order, on M5. The west edge carries
the AXI4-Lite pins by channel, then the clocks and resets and the scan pins, on
M4. North pins are listed west to east and west pins north to south, each bus
from bit 0. Positions are pin centres in um from the die's lower left corner,
x on the north edge and y on the west edge.

The tables below are the pin list that ``make views`` writes
(``gunwale_hsr_pins.rst``, by ``flow/views_pins.tcl``), here from the final
database of run r20. They are generated.

.. csv-table:: Signal pins
   :header: edge, pins, layer, count, first (um), last (um)

   north, ``tri_valid``, M5, 1, 2.364, 2.364
   north, ``tri_ready``, M5, 1, 2.796, 2.796
   north, ``tri_cmd[0]`` to ``tri_cmd[1]``, M5, 2, 3.180, 3.612
   north, ``tri_data[0]`` to ``tri_data[399]``, M5, 400, 3.996, 168.348
   north, ``quad_valid``, M5, 1, 169.308, 169.308
   north, ``quad_ready``, M5, 1, 170.844, 170.844
   north, ``quad_data[0]`` to ``quad_data[39]``, M5, 40, 172.332, 231.228
   north, ``kill_valid``, M5, 1, 232.764, 232.764
   north, ``kill_tag[0]`` to ``kill_tag[7]``, M5, 8, 234.252, 244.860
   north, ``kill_lanes[0]`` to ``kill_lanes[3]``, M5, 4, 246.348, 250.908
   west, ``s_axi_awvalid``, M4, 1, 126.588, 126.588
   west, ``s_axi_awready``, M4, 1, 125.964, 125.964
   west, ``s_axi_awaddr[0]`` to ``s_axi_awaddr[11]``, M4, 12, 125.388, 118.668
   west, ``s_axi_wvalid``, M4, 1, 118.044, 118.044
   west, ``s_axi_wready``, M4, 1, 117.468, 117.468
   west, ``s_axi_wdata[0]`` to ``s_axi_wdata[31]``, M4, 32, 116.844, 97.932
   west, ``s_axi_wstrb[0]`` to ``s_axi_wstrb[3]``, M4, 4, 97.356, 95.532
   west, ``s_axi_bvalid``, M4, 1, 94.908, 94.908
   west, ``s_axi_bready``, M4, 1, 94.284, 94.284
   west, ``s_axi_bresp[0]`` to ``s_axi_bresp[1]``, M4, 2, 93.708, 93.084
   west, ``s_axi_arvalid``, M4, 1, 92.460, 92.460
   west, ``s_axi_arready``, M4, 1, 91.884, 91.884
   west, ``s_axi_araddr[0]`` to ``s_axi_araddr[11]``, M4, 12, 91.260, 84.540
   west, ``s_axi_rvalid``, M4, 1, 83.916, 83.916
   west, ``s_axi_rready``, M4, 1, 83.340, 83.340
   west, ``s_axi_rdata[0]`` to ``s_axi_rdata[31]``, M4, 32, 82.716, 63.852
   west, ``s_axi_rresp[0]`` to ``s_axi_rresp[1]``, M4, 2, 63.228, 62.604
   west, ``clk``, M4, 1, 61.980, 61.980
   west, ``rst_n``, M4, 1, 61.404, 61.404
   west, ``aclk``, M4, 1, 60.780, 60.780
   west, ``aresetn``, M4, 1, 60.156, 60.156
   west, ``scan_en``, M4, 1, 59.580, 59.580
   west, ``scan_in[0]`` to ``scan_in[15]``, M4, 16, 58.956, 49.836
   west, ``scan_out[0]`` to ``scan_out[15]``, M4, 16, 49.212, 40.044

.. csv-table:: Supply pins
   :header: net, layer, straps, width (um), run, first (um), last (um)

   ``VSS``, M9, 23, 1.600, "north to south, at x", 4.160, 241.760
   ``VDD``, M9, 23, 1.600, "north to south, at x", 6.160, 243.760

VDD and VSS are 23 straps each on M9, north to south over the whole core, at a
pitch of 10.8 um per net. The core's grid must land on them.

Power
-----

The grid has M1 and M2 rails, M5 straps that also tie the register files' M4
supply bars, and an M8 and M9 mesh. Signals inside use M1 to M7, and M8 and M9
carry power only.

The limit on static IR drop inside the block is 2% of the supply on each rail
(14 mV at 0.70 V), measured from the M9 pins. The budget assumes 2 mW per SRAM
macro, an estimate, because the register files have no power model beyond a
typical Liberty view. Sign-off adds these 2 mW to what that Liberty gives for
the workload, and its drop rests on the sum: 82.0 mW for the ten macros in
run r20, about 8.2 mW a macro. Run r20 reads 1.36% on VDD and 1.42% on VSS,
both at the output queue's macro. The block is the only level of this project, so it takes
the whole 2%. The drop in the core's grid down to the M9 pins comes on top and
must be budgeted by the integrator.

The power figure comes from sign-off's power check. Its activity is that of
the sustained workload run of the bench (16 tiles, 774 triangles of mixed size
and depth order, 920 quads per 1,000 cycles on the RTL, 10.0 us), simulated on
the final netlist without
cell delays, with ``clk`` at 0.888 ns and ``aclk`` at 1.776 ns. Every pin's
activity is taken over the whole run, idle start and end included. The
configuration names no power corner, so the figure is computed at sign-off's
default, the typical corner (TT, 0.70 V, 25 C), with the extracted parasitics
and the ``func`` drivers and loads. Glitch power is not counted. The IR-drop
check uses this figure. Run r20 reads 119.4 mW: 82.0 mW in the register files'
estimate and 37.4 mW in the standard cells, of which 16.8 mW is in the clock
network.

Scan
----

The block has full scan in 16 chains, from ``scan_in[i]`` to ``scan_out[i]``,
of equal length within 5%. ``scan_en`` is 1 in ``shift`` and must be 0 in
functional operation. In ``shift`` both clocks run at 10 ns (100 MHz), and the
clock gates pass the clock. A chain that holds ``aclk`` flops starts with them
and enters the ``clk`` flops through a lockup latch.

In run r20 chain 0 holds the 72 ``aclk`` flops, the lockup latch and 788 ``clk``
flops, and chains 1 to 15 hold 860 flops each. A scan flop passes its scan
input to QN inverted, so a chain with an odd number of flops inverts. Every
chain of run r20 holds an even number, so no chain inverts. The scan report of
the final run (``reports/scan_chains.txt`` in the build folder) gives each
chain's order.

SRAM timing
-----------

The register files have a typical-only timing model (TT, 0.70 V, 25 C): 218 ps
from clock to read data, and 50 ps setup and hold. The block's constraints
derate the macros by 10% at both corners. Timing through the macros, the hold
buffers on their inputs and the macros' power are therefore estimates, and the
memory's views must replace the model before the block's timing can be taken
as final. No port has its first or last register in a register file, so the
port arcs of run r20's Liberty views rest on the kit's cells alone, and each
view says so in its library comment. The block's internal slack does rest on
the macro model.
