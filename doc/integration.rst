Integration notes
=================

This chapter lists what the chip must provide around ``usb_ep_engine`` and
what it receives with the block. Port timing is in the chapter Timing
constraints, and the ports themselves in Ports and registers.

Clocks and test
---------------

The chip balances its own clock trees to the block's published insertion
delay, because every port budget counts from the mean clock arrival at the
block's registers. The insertion delay and skew are published with the clock
trees; the target is 350 ps from the port through the OCC and 80 ps skew on
clk_core and clk_link.

Each OCC stands within 10 um of its clock pin, on the west edge for clk_core
and the east edge for clk_link, so that its tree starts at the port.

Hold ``scan_in[15:0]`` low outside shift (in functional operation and in
capture). The chain inputs are held by case analysis in those modes, so a
toggling ``scan_in`` would reach the first flop of its chain untimed.
``scan_mode`` changes only while every domain is held in reset. In functional
operation the block needs no clk_scan edge.

The OCC is programmed through chain 0, as the section Test ports of Ports and
registers describes. Keep clk_core and clk_link running through shift: the
OCC's trigger synchronizer must see the trigger fall while ``scan_en`` is 1.
With a fast clock stopped during shift, a simulation of the OCC gave a pulse
of zero width and an extra pulse at the next capture. Change the OCC control
bits only while ``scan_en`` is 1, and read ``scan_out`` only while shifting,
since in capture the chain ends carry functional data.

The register port's crossing relies on clk_core running at least 3.5 times as
fast as clk_cfg: after a clk_cfg reset the held address and data stay valid
for one clk_cfg period, and clk_core takes them within about 4.5 ns.

Link layer
----------

The link layer must leave at least one idle link cycle after every data
packet that it sends to the block, and must honour ``lnk_rx_ready``, which
falls in reset, during a flush, and while the RX FIFO has fewer than eight
free entries. With these rules no word taken at ``lnk_rx`` is lost.

Power
-----

Power enters at bump pads on M9 on a 40 um pitch for each rail, with VSS
offset by 20 um from VDD, and each pad feeds the block's M8 and M9 mesh at
several points. The chip must place its bumps over the block on that pitch.
The drop analysis takes them at the points that ``scripts/power_sources.py``
writes into ``signoff/power_sources.toml``: VDD bumps at x = 16.08 + 40i um
and y = 13 + 40j um, VSS bumps at x = 6.08 + 40i um and y = 33 + 40j um,
each fed at three points 6 um apart on the M9 strap under it.

Hand-off views
--------------

The block is handed over as GDS, abstract LEF, Liberty, the netlist, the SDC
of each mode, the scan chain description and the OCC programming note.
``make layout`` writes the database, DEF, netlist and GDS to ``build/final``
(with the macros as empty cells), and the flow writes the scan chain
description to ``build/flow/scan_chains.txt``. The abstract LEF, the Liberty
views and the SPEF follow once a routed database is signed off.
