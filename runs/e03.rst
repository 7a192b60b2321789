e03: the paths of the change at both grades
==============================================

``make eco-paths`` in the clean checkout of s20 at commit a30f193, on the 2.1
layout with the parasitics of a sign-off extraction of its own
(``--only parasitics``) and on the 2.2 layout with those of the 1 GHz release
run (the changed layout is the same at both grades). One timing session for
each release, grade and corner reads the final netlist, the corner's
parasitics and the grade's constraints with on-chip variation, and reports the
worst path through each point. Each cell gives the slack in ps on 2.1 and on
2.2; a dash is a path that does not exist (the compare and the OR2 are new in
2.2) or that the timer does not find (hold through the ID decode). The full paths are in ``build/eco/paths/*.rpt``.

Setup at SS:

====================================  ================  ================
path                                  850 MHz SS setup  1 GHz SS setup
                                      2.1 / 2.2         2.1 / 2.2
====================================  ================  ================
worst path of the design              +197.7 / +182.6   +68.4 / +6.6
through the commit start (AND2)       +307.2 / +227.7   +131.2 / +51.7
through the start copy                +419.4 / +317.1   +243.4 / +141.1
through the new compare               - / +182.6        - / +6.6
through the ROB head bits             +307.2 / +182.6   +131.2 / +6.6
through the queue words, bits 0 to 6  +400.4 / +245.3   +303.4 / +69.3
through the queue count               +354.9 / +198.9   +178.9 / +22.9
through the queue head pointer        +275.7 / +242.7   +178.7 / +66.7
through the ID decode                 +824.9 / +816.6   +648.9 / +640.6
through the ID bit OR2                - / +662.7        - / +486.7
into read data bit 0                  +697.4 / +662.7   +521.4 / +486.7
====================================  ================  ================

Hold:

====================================  ================  ================  ================
path                                  850 MHz SS hold   850 MHz FF hold   1 GHz FF hold
                                      2.1 / 2.2         2.1 / 2.2         2.1 / 2.2
====================================  ================  ================  ================
worst path of the design              +26.2 / +27.6     +14.5 / +14.5     +14.5 / +14.5
through the commit start (AND2)       +155.2 / +225.0   +77.4 / +110.8    +77.4 / +110.8
through the start copy                +137.9 / +177.5   +73.5 / +93.2     +73.5 / +93.2
through the new compare               - / +320.8        - / +185.6        - / +185.6
through the ROB head bits             +40.3 / +52.8     +15.9 / +22.2     +15.9 / +22.2
through the queue words, bits 0 to 6  +43.1 / +59.7     +16.2 / +24.8     +16.2 / +24.8
through the queue count               +59.7 / +62.0     +25.2 / +26.5     +25.2 / +26.5
through the queue head pointer        +49.8 / +59.2     +34.7 / +41.5     +34.7 / +41.5
through the ID decode                 - / -             - / -             - / -
through the ID bit OR2                - / +105.7        - / +51.0         - / +51.0
into read data bit 0                  +71.3 / +105.7    +33.2 / +51.0     +33.2 / +51.0
====================================  ================  ================  ================

The worst setup path at 1 GHz is the compare, from ``u_rob.head[0]`` into the
C1 clock gate's enable (+6.6 ps, e02 gives it stage by stage); the head pointer
bits, which start it, lose their 2.1 margin on that path alone. The paths
through the commit start's AND2 keep +51.7 ps at 1 GHz, those through the
start copy +141.1 ps. The queue
count and words gain loads of one spare each and keep +22.9 ps and more. Hold
only gains: every tapped net's worst hold path is as long or longer, and the
new paths have +185.6 ps or more at FF. The worst hold path of the design is
2.1's (+14.5 ps at FF, a lane input).

