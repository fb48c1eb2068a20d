Release 1.2 change
==================

Release 1.2 resets ``UPDATE_RATE`` to 0x08 and makes ``VERSION`` read 0x02,
as a metal-only change on release 1.1's final routed database that uses
eleven spare cells (``runs/release_1_2.rst``). Its patches, scripts and
sign-off configurations are kept here as they stand at commit 8b829bf, byte
for byte. Every file but ``find_nets.py`` is also unchanged from the release
commit 19ae5df.

The sources carry the change from release 1.3 on, and later layouts are built
from them, so the build and CI of later commits read none of these files.
They run at 19ae5df, from their paths in that commit and its Makefile
(section "RELEASE 1.2: A METAL-ONLY CHANGE"). ``git checkout 19ae5df``, then
``make signoff``, builds release 1.1's layout, applies the change to it, and
signs off both. ``find_nets.py`` runs at 8b829bf, beside ``eco/logic_diff.py``.

==============================  ==============================  ==============================================
File                            Path at 19ae5df                 Use
==============================  ==============================  ==============================================
``rtl.patch``                   ``eco/rtl.patch``               the change to the RTL
``model.patch``                 ``eco/model.patch``             the same change to the reference model
``tb.patch``                    ``eco/tb.patch``                the bench's expected reset and version values
``patched_design.py``           ``eco/patched_design.py``       design description of the patched copy of the
                                                                sources
``find_nets.py``                ``eco/find_nets.py``            nets of release 1.1's final netlist that carry
                                (8b829bf only)                  the version read's decodes
``eco_change.tcl``              ``flow/eco_change.tcl``         the change on the routed database: spare cells
                                                                reconnected, touched nets routed again
``rerouted_nets.py``            ``eco/rerouted_nets.py``        nets whose routing differs between two DEF
                                                                files, with their layers
``nuc_block.toml``              ``signoff/nuc_block.toml``      sign-off settings shared by releases 1.1 and 1.2
``nuc_eco1_common.toml``        ``signoff/nuc_eco1_common``     release 1.2's design, files, frozen layout and
                                ``.toml``                       goals
``nuc_eco1.toml``               ``signoff/nuc_eco1.toml``       release 1.2's sign-off configuration
``nuc_eco1_extra_rules.toml``   ``signoff/nuc_eco1_extra``      the kit's extra DRC rules on release 1.2
                                ``_rules.toml``
==============================  ==============================  ==============================================

The router hook that routes the touched nets stands in
``tools/release_1_2/``, with the other tool files.
