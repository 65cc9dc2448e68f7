verification-1
==============

The function and logic groups of sign-off were run on the RTL at the commit
that decides a payload beat's table write at acceptance, and on the routed
block of ``route-5``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, 11 runs
     - pass, 19 s with the build
   * - coverage
     - 100% of lines and branches
   * - mutants
     - 29 of 30 caught, 19 of 20 in control logic (bars 26 and 14)
   * - gate-level simulation, synthesized and routed netlists
     - 22 of 22 items pass
   * - equivalence, routed against synthesized netlist
     - pass, with ``scan_en`` at 0
   * - routed netlist against the RTL
     - pass; 424 of 20,935 compare points rest on 20,000 random cycles (the
       lane multipliers' partial products)
   * - structure, crossings, size
     - pass

Two mutants survived. Both change no value at any port, by the reasoning
below, and no bench run can tell them apart; they are listed as weaknesses
and not answered with a test.

- ``ntt_output_staging.sv``: ``count[1]`` stuck at 1 in one capture enable of
  a column-1 slot group. The group then also loads in the two cycles in which
  the butterfly delivers column 0, and loads again with column 1's results
  before any write reads it. Only the clock of that group toggles more.
- ``ntt_ingress.sv``: ``beat_payload`` stuck at 1 as the condition of the
  packet flag's update. The flag is then also updated in cycles without a
  payload beat, from the remaining count and the last beat's TUSER and TLAST.
  It can only turn to 1 where the remaining count is 0, which happens after a
  packet's last expected beat, and a later payload beat of the same packet is
  flagged anyway. A header's take-up sets the flag afresh.

The first mutant run, before the held-header echo was settled, had the same
two survivors.
