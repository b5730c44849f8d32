Coefficient port in shift mode
==============================

The gate-level simulation of the top's final netlist (routed, chains stitched) failed the top bench's shift run at
all four starts (seed1, seed2, seed3 and ones), while the RTL and the synthesized netlist passed it. The seed1 log:

.. code-block:: text

   error at 3250.5 ns: burst 1 word 0 came with coef_addr 44
   error at 3260.5 ns: burst 1 ended after 1 of 20 words
   error at 3270.5 ns: burst 1 word 0 came with coef_addr 2
   ...
   burst 0 matches the model's 20 words
   burst 1 matches the model's 20 words
   top bench: 100886 checks, 2 bursts seen, 140 errors

Cause
-----

The errors are 10 ns apart, which is the tclk period, and they all fall inside shift mode. A copy of the bench that
prints the mode changes shows scan_mode high from 3225.0 ns to 6260.0 ns, and on the same netlist it saw coef_valid
high on 74 tclk cycles between 3250.5 ns and 6200.5 ns. Both bursts after the restart match the model, and with the
burst monitor masked while scan_mode is high the same netlist passes with no error.

coef_valid is valid_q and port_open, and in the netlist both are scan flops whose input is the chain while scan_en is
high:

.. code-block:: text

   assign \coef_valid [0] = n_so41648;
   assign n_so41648 = (~n_so41647 & ~n_so43526);  // _79639_
   ... <= ~(((~n_so41043 & ~n_so13) | (~n_so41043 & ~n_so41042)) | (n_so13 & ~n_so41042)); ...  // u_clocks.port_open$_SDFF_PN0_
   ... <= ~(((~n_so41431 & ~n_so13) | (~n_so41431 & ~n_so47356)) | (n_so13 & ~n_so47356)); ...  // u_coef_port.valid_q$_SDFF_PN0_

Here n_so13 is scan_en. In shift mode clk_half_out carries tclk, so the port showed chain data with a valid, and a
neighbour would load it as coefficient words. In the RTL scan_en moves nothing, and port_open is cleared on the first
tclk edge because scan_mode holds the reset synchronizer, so coef_valid stays low there. The synthesized netlist has
no chains yet.

We also checked that no register keeps scan content past the restart. A bench copy that leaves shift mode with every
register at the simulator's start value, and no tclk edge in between, gave bursts 0 and 1 matching the model from the
all-ones start and from three random starts on the RTL.

Fix
---

scan_mode now gates coef_valid beside port_open (``rtl/elorn_coef_port.sv``). It is a static input, so the gate adds
no timed path in either mode. The specification and the interface say that coef_valid is low while scan_mode is high.

The shift run now powers up in shift mode and checks coef_valid low before any reset has acted, which catches a
missing gate at a random or all-ones start (gate-level simulation, or Verilator with ``+verilator+rand+reset``). It
then enters shift mode in the middle of the zero set, and checks coef_valid low 1 ns after scan_mode rises and on every
tclk cycle. Without the gate, the RTL keeps coef_valid high until the first tclk edge clears port_open, so the RTL run
fails from the usual zero start.

=====================================================  ==================  ===========================================
Shift run (+test=shift +seed=5)                        Start               Result
=====================================================  ==================  ===========================================
final netlist, old bench (signoff gatesim)             seed1 to 3, ones    FAIL, 140 errors in shift mode
RTL without the gate, new bench                        zeros               FAIL, coef_valid stayed high after
                                                                           scan_mode rose in a burst
RTL without the gate, new bench                        ones                FAIL, coef_valid 1 in shift mode after
                                                                           power-up
RTL with the gate, new bench (signoff bench, 11 runs)  zeros               PASS
RTL with the gate, new bench                           ones, three random  PASS (assertions off, see below)
final netlist, new bench                               seed1, ones         FAIL, coef_valid stayed high after
                                                                           scan_mode rose in a burst, then the
                                                                           bursts in shift mode
final netlist with the gate added by hand, new bench   seed1 to 3, ones    PASS
=====================================================  ==================  ===========================================

With the change, ``signoff run signoff/elorn_cal.toml --only lock,design,bench,mutants,coverage`` passes the bench
(11 runs), coverage (97.5% of lines, 94.0% of branches) and mutants (30 of 30, and 20 of 20 in control logic).

The hand-edited netlist is the final one with its coef_valid assignment changed to ``n_so41648 & ~n_so14``
(n_so14 is scan_mode), built and run outside the repository with the plusargs of the sign-off gate-level runs.

Not checked
-----------

The fix has not been through synthesis, scan insertion or layout, so the sign-off gate-level run on a rebuilt netlist
is still to come. Under the shift constraints coef_valid is now a constant, and the shift-mode port budget on
``coef_*`` may find no path on it. The new load on scan_mode sits at the south edge, far from its pin.

When a divider register starts high, switching the clock muxes back at the fall of scan_mode gives clk_half and
clk_qtr one rising edge off the clk_smp grid. The next clk_smp edge clears it, and every divided register is reset
after that, so the restart is not affected. In the netlist the divider registers hold chain data at that moment, so the
edge can reach the neighbour on clk_half_out after a real shift. In the RTL it shows only from a random start, where
the top's assertions in ``elorn_clocks`` and ``elorn_block_ctrl`` fire on it.
