Extra DRC rules
===============

A whole sign-off run of a block over 10,000 cells leaves the kit's extra
DRC rules out, as a release run does. We ran them once on the closed
database with their own configuration, ``signoff/nuc_extra_rules.toml``,
which includes ``signoff/nuc.toml`` (since release 1.4; before, both shared
``signoff/nuc_common.toml``) and sets ``[decks] extra_rules = true``, and with
an output folder of its own (``make extra-rules``, that is
``signoff run signoff/nuc_extra_rules.toml --only drc --out
build/signoff/extra_rules``).

Runs
----

=============================  ===========  ===========  =======  ==========
Layout                         Rules run    Markers      Time     Result
=============================  ===========  ===========  =======  ==========
a863a43, routed                862          0            1,771 s  pass
142e80d, release, after ECO    862          0            1,835 s  pass
66bae5f, release 1.1           862          0            1,787 s  pass
19ae5df, release 1.2           862          0            1,896 s  pass
fa69ac4, release 1.3           862          0            2,057 s  pass
3e6a420, release 1.4           862          0            1,822 s  pass
nuc_compact c2 (c8d6440)       862          0            in s2    pass
=============================  ===========  ===========  =======  ==========

The derivative's whole sign-off runs (s1 on c1, s2 on c2) ran the same 862
rules within their drc group and found no marker. ``make signoff`` still
runs ``make extra-rules`` for both parts, with
``signoff/nuc_compact_extra_rules.toml`` for the derivative.

Release 1.1 adds the decap and spare cells and puts the notch pins on the
outline. Its run, on the GDS of the clean checkout of 66bae5f, gave the same
items as release 1.0's below: no shape missing, no cell differing, 862 rules
and no marker, with the same two notes.

Release 1.2 is release 1.1's layout with 29 nets routed again on Metal1 to
Metal5. Its own configuration (``signoff/nuc_eco1_extra_rules.toml``, which
shares ``signoff/nuc_eco1_common.toml`` with ``signoff/nuc_eco1.toml``) ran
the rules on the GDS of the clean checkout of 19ae5df, with the command of
``make eco-extra-rules``, while that checkout's sign-off ran: no shape missing, no cell differing, 862 rules, and every
one of the nine marker databases empty.

Release 1.3 is a new layout in the same outline. Its run of ``make
extra-rules`` on the GDS of the clean checkout of fa69ac4, while that
checkout's release bars ran, found no shape missing, no cell differing, 862
rules, and every one of the nine marker databases empty.

Release 1.4 is a new layout in the same outline, built to 120 MHz. Its run
of ``make extra-rules`` on the GDS of the clean checkout of 3e6a420, while
that checkout's own checks and a CI run used the machine, found no shape
missing, no cell differing, 862 rules, and every one of the nine marker
databases empty. The decks do not depend on the clock, so one run serves
both grades.

The release run's report, from the clean checkout of the release:

::

  PASS  drc          3 of 3 items passed, 1835 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_1024x16_c2_bm_bist,
          RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked
  gds/wires  0 shapes of the database are missing from the GDS
  gds/cells  0 cells differ between the GDS and the database
  deck       ran 862 KLayout rules

Each of the nine marker databases (front end, back end, wells and the six
parts of the extra rules) holds no item, so no marker had to be fixed and no
waiver was needed. The whole sign-off run ran the 590 main rules on the same
GDS (``runs/release.rst``).

Not checked
-----------

- The SRAM macros are the kit's black boxes and are not checked inside.
- The kit's density rules were not run (``[decks] density`` is not set). The
  block has no metal fill of its own, so the chip's fill must bring Metal1 to
  TopMetal2 to the kit's densities over the block.
