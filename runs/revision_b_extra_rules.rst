Extra-rule DRC of release 1.0's revision B
==========================================

A release run leaves the kit's extra DRC rules out over 10,000 cells, and
release 1.0 ran them on revision A's GDS only. This run covers revision B's
GDS of release 1.0, the variant's tape-out layout, from the release build of
that release (record "Revision B"), GDS sha256 ``abd843ac...02bb0``.

The run used ``signoff/drayton_amdem_revb_extra_rules.toml``, the same
file as revision B's sign-off with the extra rules switched on, in a
checkout of commit 55082bd (release 1.0's layout inputs unchanged), at four
threads::

   signoff run signoff/drayton_amdem_revb_extra_rules.toml --only drc -j 4 --out build/signoff/drc_extra_rules_revb

   PASS  drc          3 of 3 items passed, 8726 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck ran 862 KLayout rules with no marker, every shape of the database
is in the GDS, and no cell differs between the GDS and the database. As in
revision A's run, the SRAM macros are the kit's black boxes and density was
not checked. From now on ``make drc-extra-rules`` runs both revisions
(``drc-extra-rules-reva``, ``drc-extra-rules-revb``).
