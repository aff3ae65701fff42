Clock trees at both corners
===========================

The own clock check (``make checks-clocks``) judges the trees of the final files in one session
of the layout tool per level, corner and mode. At the top it printed one insertion line for
ck_dram, the worst over the four vaults, which left three vaults' figures unreported. It now
also prints the insertion of each vault's ck_dram from the top's clock pin against the
specification's 765 ps.

What changed in the check
-------------------------

* One insertion line per vault for ck_dram (``insertion u_vaultN ck_dram``), beside the line
  for the worst vault, which stays.
* A domain expected in a part that reaches no register there fails instead of leaving its line
  out. At the top these are ck_core, ck_link and ck_cfg, and ck_core and ck_dram in each vault.
  In the partition alone they are ck_core and ck_dram. The crossing check names each vault's
  ck_dram too, so a vault without crossing registers fails.
* A new bad input, a quadrant whose fourth vault clocks its one ck_dram register from ck_core,
  must fail with ``insertion u_vault3 ck_dram: no register receives ck_dram`` and ``no path
  crosses between ck_core and ck_dram3``. The slow-clock input must now also fail on
  ``insertion u_vault0 ck_dram``.

``make checks-cases`` passes with these, and every earlier case fails on its own lines as before.

The run
-------

We ran ``make checks-clocks`` on 25 December from 05:11 to 05:16 (``THREADS=2``) on the final
netlists and parasitics of the build of commit ``433c57e``, the build recorded in
signoff_fourth. No input of the flow has changed since that commit. The figures below come from
the reports ``clocks_kvc_quadrant_MODE_CORNER.rpt`` (flat, the four vaults linked from their own
netlist and parasitics) and ``clocks_kvc_vault_MODE_CORNER.rpt`` (the partition alone). All 66
lines pass. Every line of the earlier run of the same files (01:08 to 01:11) came back with the
same figure, and the only new lines are the per-vault ones::

    pass kvc_quadrant func SS insertion ck_dram              557.2 ps (limit 765 ps) at u_vault2/u_window.kind_q[23][0]$_DFFE_PP_/CLK, least 522.2 ps, 37300 sinks
    pass kvc_quadrant func SS insertion u_vault0 ck_dram     553.8 ps (limit 765 ps) at u_vault0/u_window.kind_q[23][0]$_DFFE_PP_/CLK, least 524.3 ps, 9325 sinks
    pass kvc_quadrant func SS insertion u_vault1 ck_dram     551.7 ps (limit 765 ps) at u_vault1/u_window.kind_q[23][0]$_DFFE_PP_/CLK, least 522.2 ps, 9325 sinks

Insertion delay and skew are judged in functional mode only. In shift mode the dividers are
bypassed and ck_scan with its forwarded copies are the only clocks, so the shift reports hold
the slew line alone. A sink's latency is the midpoint of its early and late arrival, with the 5%
derates of the constraints.

Insertion delay
---------------

From the top's clock pin, functional mode. The partition's own figures are from its clock pin
and are noted, not judged.

==========================  =======  ========  ========
Clock                       Limit    SS        FF
==========================  =======  ========  ========
ck_core                     650 ps   553.3 ps  346.5 ps
ck_dram, u_vault0           765 ps   553.8 ps  342.8 ps
ck_dram, u_vault1           765 ps   551.7 ps  340.9 ps
ck_dram, u_vault2           765 ps   557.2 ps  345.1 ps
ck_dram, u_vault3           765 ps   557.1 ps  344.9 ps
ck_dram, worst vault        765 ps   557.2 ps  345.1 ps
ck_cfg                      765 ps   534.7 ps  296.6 ps
ck_link (noted)             none     555.9 ps  320.0 ps
ck_core, partition alone    none     365.3 ps  235.6 ps
ck_dram, partition alone    none     369.1 ps  234.2 ps
==========================  =======  ========  ========

Each vault has 9,325 ck_dram sinks. The four vaults share one netlist and one set of
parasitics, so the 5.5 ps between them at SS comes from the top's tree up to their ``ck_core``
pins.

Skew
----

Functional mode. The flat figures for a vault are the same in all four vaults except at the
crossing at FF, where the set of registers includes one top register
(``u_egress.g_bank[1].u_bank.entry_data[3][74]``) that the fanin search reaches. It is the
earliest register of those four sets, so the figure can only be too high.

=================================  =======  ========  ========  ==============  ==============
Skew                               Limit    Top, SS   Top, FF   Partition, SS   Partition, FF
=================================  =======  ========  ========  ==============  ==============
ck_core in the top                 60 ps    28.7 ps   20.6 ps   n/a             n/a
ck_link in the top                 60 ps    26.5 ps   18.9 ps   n/a             n/a
ck_cfg in the top                  60 ps    2.5 ps    2.1 ps    n/a             n/a
ck_core in each vault              60 ps    32.8 ps   22.2 ps   32.8 ps         22.2 ps
ck_dram in each vault              60 ps    29.5 ps   24.5 ps   29.5 ps         24.5 ps
ck_core across levels              120 ps   38.3 ps   49.2 ps   n/a             n/a
ck_core-ck_dram crossing, vault 0  60 ps    34.0 ps   34.7 ps   n/a             n/a
ck_core-ck_dram crossing, vault 1  60 ps    34.0 ps   32.8 ps   n/a             n/a
ck_core-ck_dram crossing, vault 2  60 ps    34.0 ps   37.0 ps   n/a             n/a
ck_core-ck_dram crossing, vault 3  60 ps    34.0 ps   36.8 ps   n/a             n/a
ck_core-ck_dram crossing           60 ps    n/a       n/a       34.0 ps         24.5 ps
=================================  =======  ========  ========  ==============  ==============

Clock slew
----------

The check reads the slew at every pin of the tree in each mode and judges each against the
constraints' clock-path limit if they set one, or else the default limit of the pin's library.
Our constraints set none, so the cells are held to 320 ps and the SRAM and register-file clock
pins to 227 ps. The report names the pin with the least margin, which is a register file's write
clock in every run.

==========  =====  ==========  ==========================  ==========================  ====
Level       Mode   Tree pins   Tightest pin, SS            Tightest pin, FF            Over
==========  =====  ==========  ==========================  ==========================  ====
top, flat   func   84,151      32.4 ps of 227 ps           18.6 ps of 227 ps           0
top, flat   shift  84,132      32.4 ps of 227 ps           18.6 ps of 227 ps           0
partition   func   15,551      32.4 ps of 227 ps           18.6 ps of 227 ps           0
partition   shift  15,547      32.4 ps of 227 ps           18.6 ps of 227 ps           0
==========  =====  ==========  ==========================  ==========================  ====

The highest slew of the tree, against 320 ps, is 78.6 ps at SS at the clock pin of an inferred
clock gate in each vault (``clock_gate_copy_193``), in both modes and at both levels. At FF it is
56.2 ps on the top's tree (``clkbuf_2_1__f_net912/A``) and 48.4 ps in the partition alone.

We checked the pin set once against the fanout of every clock source through every arc, case
analysis ignored, on the flat top at SS and at FF. In functional mode all 84,131 pins of that
fanout are read, and the 20 more are the five dividers' outputs, the inverters behind them and
the bypass multiplexers' inputs, which the check adds from each gate back. In shift mode the two
sets are the same 84,132 pins. In functional mode the measured pins hold all 64,034 clock pins
that the timer lists for registers, latches and macros, both clock pins of every two-port macro
(48 macro clock pins), 2,144 buffer and inverter inputs and as many outputs, 7,889 clock gates
at both pins, and the seven clock multiplexers.

To see it fail on a single pin, the partition was run with a copy of its constraints that adds
``set_max_transition -clock_path`` just below the highest slew (78.61 ps at SS, 48.2 ps at FF),
in both modes. Each of the four runs failed on exactly one pin::

    FAIL kvc_vault func SS clock slew 78.6 ps at clock_gate_copy_193/CLK, worst of 15551 tree pins against the constraints' clock-path limit (78.61 ps), 1 over
    FAIL kvc_vault shift FF clock slew 48.4 ps at clock_gate_copy_102/CLK, worst of 15547 tree pins against the constraints' clock-path limit (48.2 ps), 1 over

Not run
-------

* The TT corner. The specification's targets are at SS, and hold at FF.
* The slew runs on a single pin over the limit used a copy of the constraints outside the
  project, and they are not among the bad inputs of ``make checks-cases``, whose slow-clock
  input fails on 14 pins.
* The comparison of the pin set with the clock fanout was a one-off session, not a check.
