Metal-only change of release 1.2
================================

This folder holds the change stages, patches, base digests, design file and sign-off
configuration of release 1.2, the metal-only change of the 1.1 layout (procedure in
``doc/metal_only_change.rst``). Later releases are new layouts and need none of them, so
this tree's Makefile does not include ``eco/eco.mk`` and CI does not run them.

They run at release 1.2's commit, 6a59566, where the configuration lies at
``signoff/belay_harq_eco1.toml`` and ``make signoff`` builds the 1.1 base, checks its
digests and applies the change. The files here are those of 6a59566, unchanged.
