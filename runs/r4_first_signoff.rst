R4: first full sign-off
=======================

``signoff run signoff/tambour_pmd.toml`` on the routed layout of commit
6d065e9, 12 cores, about 12 minutes. 25 checks passed, among them DRC, LVS,
routing, IR drop, power, gate-level simulation, equivalence, mutants and
coverage. Four failed:

.. code-block:: text

   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 217 crossings with no [[crossing]] entry:
           core_rst_n (asynchronous) to u_softbuf.u_read_path.valid_stage[2] (core_clk), ...
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_in[0], ...
   FAIL  slack        39 of 42 items passed
           fail hold/shift/SS: -0.025638 ns (at least 0), scan_in[9] to
           u_input.u_skid.entry1[211]$_DFF_P_/SI; 6 of 12338 endpoints miss
   ERROR record       runs/signoff.csv has no row for tambour_pmd

Causes and fixes:

- Crossings. Besides the entries that were simply not listed yet, the raw
  ``core_rst_n`` reached 174 functional flops. Synthesis had merged the reset
  synchronizer's scan-mode select into the reset's loads as an OA222 with a
  consensus term, ``(rst_n + sync)``, which case analysis on ``scan_mode``
  cannot block. The select is now a kept AO22 cell in the RTL wrapper, and
  the crossings are listed by scheme.
- Port buffers. The flow buffered inputs that meet logic but took a scan
  input, which enters the flop's scan mux, for a plain flop input. Scan
  inputs now get port buffers too.
- Shift hold. After ``scan_in`` was held low by case analysis in the
  functional constraints, the repair step for shift mode still only removed
  path exceptions, so the chain heads stayed constant and unrepaired. The
  shift round now lifts that case analysis, and a second round runs after
  routing.

After the fixes, ``--only crossings,electrical,slack`` (build/signoff/fix1)
passed all three, with setup +48.3 ps and hold +4.5 ps.
