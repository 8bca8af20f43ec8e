Run r37: the spi_mosi input delay on release 2.2's layout
==========================================================

Commit: the working tree at 778cbf1, before and after the change of ``constraints/functional.sdc``
that gives ``spi_mosi`` its input delay from the falling edge of SCK. The layout is release 2.2's,
rebuilt from a clean build folder (final DEF SHA-256 9325b69c, netlist 69f5e0d2, as in r34). Two
partial runs of ``signoff run signoff/cdr_seek_2_2.toml`` extracted it and timed it, each with its
own ``--out``, and ``make check-mosi-path`` read each run's parasitics. No layout stage was run
for the change, and no cell or wire was touched.

Cause and fix
-------------

The interface guide (SPI port, Timing at the pins) has the host change ``spi_mosi`` at most 40 ns
after the falling SCK edge that launches it, and the chip samples it on the next rising edge. The
SDC set the 40 ns and 0 ns without ``-clock_fall``, so the timer took the rising edge at 0 ns as the
launch. The setup check of the path was 50 ns looser than the pin allows, and the hold check 50 ns
tighter. Release 2.1's hold repair met that hold check with six delay cells behind the
``spi_mosi`` pad (3.8 ns at the slow corner), which now come out of the real 10 ns.

``spi_mosi`` now has its own input delays with ``-clock_fall``. ``spi_cs_n`` keeps its lines against
the rising edge. The mode files ``func.sdc`` and ``bist.sdc``, the flow file and the hand-off SDC
source or inline ``functional.sdc``, so all of them take the change. The layout of release 2.1 is
rebuilt from ``constraints/release_2_1``, which keeps the old lines. With the mended constraints the
core synthesis alone gave another netlist (a diff of 392,905 lines against the old one), and the
final DEF and netlist no longer matched release 2.1's hashes. With the copies, the rebuild matched
them (``make check-release-2-1``, final.def and final.v OK).

The path from the pin
---------------------

Both runs time the same path, from ``spi_mosi`` through the pad, the six delay cells and the scan
multiplexer into ``u_core.u_spi.request_data[0]``. Lines from the slow-corner report in ``func``
after the change::

   50.000   50.000   clock clk_spi (fall edge)
   40.000   90.000 v input external delay
    0.998   91.244 v u_pad_n_spi_mosi/p2c (sg13g2_IOPadIn)
    0.380   95.024 v hold13037/X (sg13g2_dlygate4sd1_1)
            95.268   data arrival time
           101.168   data required time
             5.900   slack (MET)

.. list-table::
   :header-rows: 1

   * - Corner
     - Launch before
     - Setup before (ns)
     - Hold before (ns)
     - Launch after
     - Setup after (ns)
     - Hold after (ns)
   * - slow_1p08V_125C
     - rising edge, 0 ns
     - +55.900
     - +2.042
     - falling edge, 50 ns
     - +5.900
     - +52.042
   * - fast_1p32V_m40C
     - rising edge, 0 ns
     - +58.147
     - +0.840
     - falling edge, 50 ns
     - +8.147
     - +50.840

``bist`` gives the same figures as ``func``. Before the change ``make check-mosi-path`` failed in all
four scenes ("the path is launched by the rise edge of clk_spi at 0.000 ns, not by the falling edge
of clk_spi", for setup and for hold). After it, the check passed, and ``make
check-mosi-path-cases`` saw both planted references fail: the old rising-edge lines and a 30 ns
delay.

The path meets 10 MHz at every corner with 5.9 ns to spare, so release 2.2's layout needs no ECO.
The six delay cells are no longer needed for hold, and they stay, because the layout is frozen.

Sign-off with the change
------------------------

The partial run after the change passed ``parasitics``, ``corners``, ``slack``, ``exceptions``,
``constrained`` and ``sdc``, with the chip's worst setup slack +0.749 ns and hold slack +0.083 ns as
in r34::

   PASS  slack        57 of 57 items passed, 58 s
   PASS  constrained  26 of 26 items passed, 110 s
   PASS  sdc          35 of 35 items passed, 110 s

The whole sign-off with the release bars is run r38. Not run here: every other sign-off check, and
the typical corner in the own check.
