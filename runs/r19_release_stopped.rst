r19: release run of run r18's layouts, stopped
==============================================

A fresh clone of commit c203483 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release``. Synthesis, both layouts, the partition's views,
the GDS files and the pictures were rebuilt, and the DEF and GDS files of both
levels came out byte for byte those of run r18.

The run was stopped during the partition's sign-off (its ``routing``,
``clocks``, ``sdc`` and ``exceptions`` checks had passed), because the
placement comparison of run r17 had shown a better placement for the top's
status table and packer. No figure of this run is used, beyond the rebuild's
match, and no hand-off was made from it.
