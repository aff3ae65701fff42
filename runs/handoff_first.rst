First hand-off views
====================

``make handoff`` copies the hand-off views of both levels out of the current build into
``build/handoff/LEVEL/`` (``HANDOFF_DIR`` moves it) and writes ``build/handoff/manifest.txt``.
It depends on the views stamp of each level, so on a current build it runs no stage of the flow,
and a missing input stops it. The first run went into a scratch folder on the build of the fifth
whole sign-off (commit ``69fb021``, with the new make include not yet committed).

=========================  =====================================================
File                       Content
=========================  =====================================================
``LEVEL.gds``              final GDS after the ECO
``LEVEL.lef``              abstract
``LEVEL_SS/TT/FF.lib``     timing views at the three corners
``LEVEL.v``                final netlist
``LEVEL.spef``             parasitics of the final layout
``LEVEL.odb``, ``.def``    routed database of the layout tool, and the same in DEF
``LEVEL_func/shift.sdc``   constraints of each mode, standing alone
=========================  =====================================================

ASAP7 has one set of RC rules, so there is one SPEF for the slow and the fast corner. The
manifest says so, and lists every file with its size and sha256 and the commit it was built
from, with a note when the checkout differs from it.

A second run, after a comment changed in the script that writes the constraints, wrote the four
constraints files again byte for byte and copied nothing else. On one thread each, writing them
took about 4 minutes per mode at the partition and 3 (shift) to 9 (func) minutes at the top, most
of it in reading the SPEF and in the helper. A run with every file current only rewrites the
manifest (4 s).

Constraints
-----------

The project's constraints take their port budgets from the mean clock arrival through sign-off's
helper, which an integrator does not have. The hand-off copy is written by reading each mode on
the routed level and its SPEF at SS, as sign-off reads it. The helper's chosen register then
replaces each budget's clock words, and the helper's ``source`` becomes
``set_propagated_clock [all_clocks]``. The copy fails to be written if any call of the helper, a
Tcl expansion or a machine path is left. The rest of the file, comments and exceptions included,
is the project's own.

We read the functional copy back in the open timer on the final netlist, DEF, SPEF and SS
Liberty, and compared it with the project's constraints in the same setup.

==========  ==========================  ==============  ==============
Level       Constraints                 Setup WNS (ps)  Hold WNS (ps)
==========  ==========================  ==============  ==============
vault       project (helper)            +4.56           +13.64
vault       hand-off copy               +4.56           +13.64
top         project (helper)            +59.7           +29.3
top         hand-off copy               +59.66          +29.29
==========  ==========================  ==============  ==============

Both are functional mode at SS with the flow's SPEF. At the partition the worst path of every
clock group is the same, end point and slack, with either file. The top's project figures come
from the writing session, which printed one decimal. Both copies read without an error. With the
top's copy the path reports warned that ck_link and ck_cfg have no common period (STA-1010),
which the project's file was not checked for. The shift copies were written in the same way.
The project's shift files gave +4464.0/+11.7 ps (vault) and +728.1/+22.3 ps (top) in the
writing sessions, and the copies were not read back.

Sign-off extracts its own parasitics and chooses the reference register again at each corner,
so at SS in functional mode it chose other registers than we did. Their clock arrivals on the
hand-off SPEF at SS show how far a port budget moves:

======  =======  ====================================  ==========================  ==============
Level   Clock    Our register                          Sign-off's register         Difference (ps)
======  =======  ====================================  ==========================  ==============
vault   ck_core  ``u_intake.u_flit_queue.storage``     ``u_intake.ins_wline``      0.2 / 1.4
top     ck_core  ``u_switch.g_vault[1].u_queue``       ``u_ingress.g_bank[0]``     0.2 / 0.1
top     ck_link  ``u_rx_fifo.storage[6][54]``          ``u_rx_fifo.storage[1]``    0.9 / 0.0
top     ck_cfg   ``u_cfg.bridge_wdata[9]``             ``scan_lockup_0``           4.0 / 5.7
======  =======  ====================================  ==========================  ==============

The difference is early / late arrival. So the hand-off budgets are within 6 ps of sign-off's at
SS, against the 1,760 ps budget on ck_cfg and at most 1.4 ps elsewhere. At FF sign-off chose
other registers again, and the hand-off copy keeps the SS ones.

Not run
-------

* The shift copies were not read back, so their slack was not compared.
* Hold at FF and setup at TT were not compared for either mode.
* A missing input was not tried. Each copy and each constraints file names its build file as a
  prerequisite that no rule makes, so make stops there with an error.
* No integration of the views in a chip-level run.
