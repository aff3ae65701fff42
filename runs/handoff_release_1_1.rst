Release 1.1: hand-off views
===========================

``make THREADS=4 handoff`` on the build judged in runs/signoff_release_1_1_second.rst (both levels
SIGNOFF PASS), in 92 s, wrote build/handoff with its manifest (the head was ``d181655``, whose
flow and sign-off inputs are those of ``4ff030b``). For each level: GDS, LEF, DEF, the layout
tool's database, netlist, SPEF, Liberty views at SS, TT and FF (each written in a session of one
corner), and stand-alone constraints for each mode and corner that name the register the
sign-off held as the port budgets' reference; and the black-box views and models of the link PHY
and the TSV array. Excerpt of the manifest (sha256, bytes, file):

.. code-block:: text

   a6ecaf68b9c04359eca6b8914dd06fbc8195b126b9f79168b7e3cb0516b21614 114365 kvc_vault/kvc_vault.lef
   4fef413e79f3067cc0235ec9f5a2a28d7b946a6879155a925efd6bd4643085e1 125389646 kvc_vault/kvc_vault.gds
   0264a5cb8b5268db6f8f4cf312c860609d1710205c35bdff6181817f28b4b4eb 10213881 kvc_vault/kvc_vault.v
   842a36500e103dadf2c2c98489156d12f5fe300dc756cedb52672250374b7f0f 12171327 kvc_quadrant/kvc_quadrant.lef
   e5d341c98701e673104f04dd2ee734ccfeac54edd4220f50283e79e1085fbe5b 232160528 kvc_quadrant/kvc_quadrant.gds
   279b51e840b7b7e4c3c12ec4eeb247e7774e4609f4e91eb0b0896ee054613bef 8060393 kvc_quadrant/kvc_quadrant.v

The views are not committed (they are build results; ``make handoff`` writes them again). The
integration notes still give release 1.0's figures; their release 1.1 figures are not written.
