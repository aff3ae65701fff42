Partition equivalence with ck_dram cut at its gate
===================================================

The equivalence checker now proves the partition's final netlist equal to its RTL, in 75 s
(``make equivalence-kvc_vault``). Before, every run ended with no answer after 600 to 900 s. The
routed partition and its synthesis are unchanged, and only the set-up of the proof changed
(Design tools, Equivalence). The copy of the netlist with the level's first changed gate still
ends with no answer, so ``make equivalence-bad-kvc_vault`` fails and stays out of CI as a listed
miss (signoff/pending, equivalence_bad_case). Two other one-gate copies fail as they must.

Cause
-----

Every ck_dram register of the vault (window, scheduler, bank state and the DRAM side of the
paths) is clocked by ``u_clock``'s gate, which gates the divider's output after the bypass mux.
Synthesis turns the enables of those registers into clock gates of its own (658 of its 899), and
the clock tree step copies 540 of them. The checker takes a library clock gate for the enable of
its registers only where no other gate stands ahead of it on the clock, so those gates and copies
stayed without a partner in the RTL, and the search found no relation between the registers.
Leaving the registers ungated was measured at 122 ps of setup and is not an option.

Fix
---

The checker takes only top inputs as clocks, so we cut both designs, the RTL's reference and the
netlist, at the output of ``u_clock.u_gate.u_icg``:

* a new input ``ck_dram_cut`` drives all that the gate drove, and the proof takes it as a clock
  beside ck_core, so the inferred gates behind it become plain enables;
* the gate's own output becomes a new output ``ck_dram_cut_source``, so the divider, the bypass
  mux and the gate are compared in the same proof, as a port;
* the inner stages that synthesis writes as hints are cut alike. Without them the checker drops
  its climb from the RTL through those stages and falls back on a search that ended with no
  answer.

In the proof ck_dram_cut ticks freely against ck_core, which covers every phase that the divider
can give it. The cut is a setting of the partition in the equivalence make include, and the top
is not cut.

Results
-------

All runs are on the routed partition's final netlist, with scan enable held at 0, at 4 threads.

=====================================  ==================  =====  ======
Run                                    Result              Time   Memory
=====================================  ==================  =====  ======
no cut (earlier runs)                  no answer, exit 2   900 s  n/a
gate output named as a clock, no cut   refused, exit 4     0 s    n/a
cut, no hints                          no answer, exit 2   518 s  1.0 GB
cut, hints cut alike                   equivalent, exit 0  60 s   1.7 GB
same, copies of gates allowed to pair  equivalent, exit 0  65 s   1.8 GB
same, registers paired one to one      refused, exit 4     0 s    n/a
same, paired, x of the RTL left free   no answer, exit 2   300 s  0.8 GB
``make equivalence-kvc_vault``         equivalent, exit 0  75 s   1.8 GB
=====================================  ==================  =====  ======

The make target's time includes writing the reference. Pairing registers one to one failed on
the RTL's x values, and with those left free, on registers that have no partner.
The top, which is not cut, still proves (27 s) and its changed copy still fails (140 s).

Changed netlists
----------------

The bad-input targets now pass only where the checker finds a difference, so a copy that ends
with no answer fails them too. Copies of the final netlist with one cell changed:

=====================================================  ===========================  =====
Cell changed                                           Result                       Time
=====================================================  ===========================  =====
101st AND2 made OR2 (the level's case)                 no answer, exit 2            562 s
bypass mux ``u_clock.u_bypass.u_mux``, AO22 made OA22  differs at frame 1, exit 1   169 s
1,357th AND2 made OR2, ahead of ``tsv_row_act``        differs at frame 22, exit 1  238 s
=====================================================  ===========================  =====

The mux's change shows at ``ck_dram_cut_source``, which confirms that the logic ahead of the cut
is compared. The level's case changes the decrement of bits 5 to 8 of bank 3's precharge wait
(``u_bank_state.pre_wait[3]``), which matters only from a count of 32 up. With the timing
registers at their reset values that wait loads at most 20 (tRAS of 21), so a difference needs
tRAS, tRTP or tWR programmed far above its default, an activate of bank 3 and a precharge that
waits on the count. The checker found no such trace with a 600 s budget, with the reset named,
with the reset held inactive, with test mode held off too, or with 1800 s (it ended by itself at
987 s). We expect the copy to
differ at the TSV command pins once the registers are programmed so, but no run has shown it.

In CI
-----

CI now runs ``make equivalence-kvc_vault`` and two bad cases, each from its own file in
tests/cases/: ``equivalence-bad-cut-kvc_vault`` (the bypass mux, ``eq_changed_gate_cut.json``)
and ``equivalence-bad-row-act-kvc_vault`` (the gate ahead of ``tsv_row_act``,
``eq_changed_gate_row_act.json``). They run beside the top's layout, off CI's longest path. The
second case was picked after the checker had been seen to find it, so it shows that the check can
fail, not how deep it searches. The first case stays in as ``equivalence-bad-kvc_vault``, outside
CI. The three CI targets ran once from the main build on 25 December, one after another beside
the partition's whole sign-off run:

=========================================  ============  ======
Target                                     Exit          Time
=========================================  ============  ======
``equivalence-kvc_vault``                  0, proved     52 s
``equivalence-bad-cut-kvc_vault``          0, differs    244 s
``equivalence-bad-row-act-kvc_vault``      0, differs    276 s
=========================================  ============  ======

What was not run
----------------

* The level's first changed-gate case needs a gate that the checker's search can reach, or a
  proof with the timing registers held to values that reach it; neither was tried.
* The top's ``u_cfg`` stays ungated. A cut at its ck_cfg gate could let it take gates again,
  which needs a new synthesis and layout of the top and was not tried.
* An open sequential equivalence flow was not tried, since the checker decided the proof.
* No simulation shows the level's changed gate at a port.
