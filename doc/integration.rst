==============================
Rutland-CBT integration notes
==============================

``cbt`` is a flat hard block for the long strip between the receiver front end and the navigation processor. Its
outline is a 4:1 rectangle (about 3,685 x 921 um at the estimated cell area, corrected by the first synthesis) with
the long edges facing the two neighbours. It uses Metal1 to TopMetal1 over its whole area, and TopMetal2 is free
for the chip's power distribution. Ports and protocols are specified in *Rutland-CBT interface*.

Pins
====

Signal pins lie only in a 200 um gap at the middle of the north and south edges, on Metal2 and Metal4.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - North
     - ``clk``, ``rst_n``, ``smp_valid``, ``smp_first``, ``smp_data[63:0]``, ``smp_ready`` (front end)
   * - South
     - ``disp_*``, ``reg_*``, ``reg_clk``, ``reg_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]`` (navigation processor and test)

Power
=====

The block has one supply, VDD at 1.2 V nominal with VSS, and ties the SRAMs' array supply to VDD inside. Its
supply pins are vertical TopMetal1 straps, a VDD and a VSS strap every 75.6 um, running the full height of the
core. The chip feeds them with horizontal TopMetal2 straps. We assume a VDD and a VSS strap every 100 um, so that
TopMetal2 crosses every TopMetal1 pin of its net every 100 um, about nine times over the block's height. The chip
must place TopVia2 at every crossing.

The static IR-drop limit is 3% per rail from the chip's supply to the cells. The block's drop and the chip's drop
add, so the limit is shared out. The block may use 1.5% from its TopMetal1 pins to any cell or SRAM pin, and the
chip may use 1.5% from its bumps to the block's pins. The block's analysis places its sources only at the assumed
TopMetal2 crossings. If the chip uses a coarser pitch, the block must be analysed again with that pitch.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Pin
     - Requirement
   * - ``clk``
     - 8.70 ns (115 MHz) in functional mode, 50 ns in scan shift. The block's clock tree starts at the pin, and
       its insertion delay is reported in the block's Liberty view for the chip to balance against.
   * - ``reg_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``, 50 ns in scan shift. It clocks only the register port.
   * - ``rst_n``
     - Active low, asynchronous to ``clk``. Assertion and release are both synchronised inside, so it must be
       held low for at least four ``clk`` cycles with ``clk`` running. A reset applied while ``clk`` is stopped
       has no effect until the clock runs.
   * - ``reg_rst_n``
     - Active low, asynchronous. It takes effect at once in both domains and is released inside by one
       synchroniser per domain. It must be held low for at least one ``reg_clk`` cycle.

Each reset can be applied alone. The core reset leaves the register port working, and the port reset leaves the
core and both streams running.

Scan
====

The block has full scan with eight chains, ``scan_in[k]`` to ``scan_out[k]`` for chain k. Chains 0 to 6 are in
the ``clk`` domain and chain 7 in the ``reg_clk`` domain. ``scan_en`` opens every clock gate and selects the scan
path, and shift runs at 20 MHz on both clocks. ``test_mode`` must be static. It is high during scan test, where it
bypasses the three reset synchronisers so that the reset pins control the flops directly, and low in functional
operation. The SRAMs are not scanned and have no BIST connection, and their contents are lost by a scan test.

Hand-off views
==============

The Makefile builds these views from the final routed database:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - The full layout, including the eight SRAM macros
   * - LEF
     - The abstract: outline, signal pins, TopMetal1 supply pins and obstructions on Metal1 to TopMetal1
   * - Liberty
     - A timing model of the block at the slow and fast corners, from the routed design with extracted
       parasitics
   * - Netlist
     - The final Verilog netlist with scan chains and clock tree, SRAMs as instances of
       RM_IHPSG13_1P_512x64_c2_bm_bist
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - The block's constraints for the functional and scan-shift modes, with the port budgets of *Rutland-CBT
       interface*, section Ports
