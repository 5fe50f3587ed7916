Integration notes
=================

gusty_ceq is delivered as a hard block for the chip's top level. It sits
between the channelizer on its west edge and the beamformer on its east edge,
with the register ring on its north edge and the test ports on its south
edge. Eight copies serve a 48-antenna, dual-polarization station.

Hand-off views
--------------

``make gds views`` builds every view under ``build/gusty_ceq/``. None of them
is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Filled layout
     - ``gusty_ceq.gds``
   * - Abstract
     - ``gusty_ceq.lef``
   * - Timing models, one corner each
     - ``gusty_ceq_slow.lib``, ``gusty_ceq_typ.lib``, ``gusty_ceq_fast.lib``
   * - Final netlist, without and with supply pins
     - ``gusty_ceq.v``, ``gusty_ceq_power.v``
   * - Parasitics
     - ``gusty_ceq.spef``
   * - Constraints per mode
     - ``gusty_ceq_func.sdc``, ``gusty_ceq_bist.sdc``, ``gusty_ceq_shift.sdc``, ``gusty_ceq_capture.sdc``
   * - Spare cells, group and position of each
     - ``gusty_ceq_spares.txt``
   * - Placed layout (DEF)
     - ``gusty_ceq.def``

Each timing model is written in a session with that corner alone, so the fast
model carries the fast clock-to-output delays. The models are written from
constraints without a driving cell on the clock port.

Outline and supply
------------------

The die is 2681.28 x 1912.68 um and the core 2640.96 x 1867.32 um, frozen with
the RTL. Signals use Metal1 to Metal5 only. The supply pins are three
TopMetal1 pins per rail on the north edge and three on the south edge, and
they are the block's only supply pins. The chip's TopMetal2 grid must drop
onto them. The block draws nothing on TopMetal2, so the chip may route its
grid over the whole outline. ``VDDARRAY`` of the SRAMs is joined to ``VDD``
inside the block.

The block's own static drop is 9.8 mV (0.82%) at the workload's power of
134 mW, fed at its twelve pins. The chip's grid down to those pins shares the
rest of the 2% budget at 1.25 times the peak workload.

Clocks and timing at the boundary
---------------------------------

``clk`` and ``ring_clk`` enter on the west and north edges and are
asynchronous to each other. Port budgets count from the mean clock arrival at
the block's registers (about 2.6 ns of insertion at the slow corner), so the
chip's clock tree must deliver ``clk`` to the channelizer and beamformer
registers balanced with the block's port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget inside the block
   * - Sample inputs
     - arrive 3.3 ns after the clock
   * - Noise inputs
     - arrive 3.7 ns after the clock
   * - Equalized output
     - leaves 4.2 ns before the next clock, into 30 fF
   * - Ring
     - 18 ns in and out
   * - Test ports
     - 20 ns, and every port 20 ns in scan shift

``bist_mode``, ``bist_start``, ``rst_n`` and ``ring_rst_n`` are asynchronous
inputs with a 20 ns bound to their synchronizers. ``bist_done`` and
``bist_fail`` are static once the memory test ends.

Test
----

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6
hold the ``clk`` registers and chain 7 the ``ring_clk`` registers, so no chain
mixes clocks. ``test_mode`` high bypasses both reset synchronizers and opens
every clock gate. Scan shift runs at 25 MHz on both clocks. The memory test
runs through the ports as Interface of gusty_ceq, Memory test, describes.

Spare cells
-----------

Spare groups of two NAND2, two NOR2, two inverters, a MUX2, two flip-flops and
a buffer lie on a grid of at most 150 um over the standard-cell area, with
their inputs tied low and the flip-flops clocked by ``clk`` and held in reset.
A metal-only change reconnects them. ``gusty_ceq_spares.txt`` lists every
group's cells and positions.
