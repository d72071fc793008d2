Hand-off views of release 1.2
=============================

After run release_1_2's ``make signoff``, in the same checkout (commit bd0a80b, then
392eaaf, whose change is the record-reset proof only), ``make handoff REVISIONS="base eco"``
wrote both revisions' views from sign-off's own extraction, and ``make -j3 -k
check-handoff-signoff check-handoff-fails check-handoff-signoff-fails
check-handoff-source-fails REVISIONS="base eco"`` read every SDC back and held it to
sign-off's figures. All 24 read-backs passed with every register timed (3,412 in each
slice, 4,558 in the base top) and no ``check_setup`` finding, and no read-back is more
than 0.4 ps better than sign-off (ECO top, hold at SS).

::

   HANDOFF AGAINST SIGNOFF PASS: 24 read-backs, limit 0.5 ps, 0 problems

Each failing variant failed for its own reason (a line that is not plain SDC, a port the
slice lacks, a 600 ps clock, ``scan_en`` held at its port, a lowered sign-off hold, a
dropped sign-off figure, an unparsed read-back line, a missing sign-off SPEF and a record of
another DEF). With ``scan_en`` held at its port, 2,252 of the slice's 3,412 registers went
untimed, against 8 at release 1.1, since the window's 48 new gates now pass no edge in that
variant.

Worst slack in ps, read-back against sign-off (``build/handoff_check/signoff.tsv``):

::

   revision level     mode  corner setup read-back / sign-off   hold read-back / sign-off
   base     atu_slice func  SS          67.0 / 67.0                   42.7 / 42.7
   base     atu_slice func  TT         263.8 / 264.3                  28.4 / 28.4
   base     atu_slice func  FF         335.0 / 335.7                  15.8 / 15.8
   base     atu_slice shift SS        8891.0 / 8891.0                 42.7 / 42.7
   base     atu_slice shift TT        9087.8 / 9088.3                 28.4 / 28.4
   base     atu_slice shift FF        9159.0 / 9159.7                 15.8 / 15.8
   base     atu_top   func  SS          75.5 / 77.1                   25.9 / 25.9
   base     atu_top   func  TT         236.9 / 236.9                  14.6 / 14.5
   base     atu_top   func  FF         321.2 / 321.2                   4.3 / 4.3
   base     atu_top   shift SS         912.7 / 912.7                  25.9 / 25.9
   base     atu_top   shift TT         991.7 / 991.7                  14.6 / 14.5
   base     atu_top   shift FF        1031.9 / 1031.9                  4.3 / 4.3
   eco      atu_slice func  SS          64.6 / 64.6                   43.0 / 43.0
   eco      atu_slice func  TT         263.7 / 264.1                  28.4 / 28.4
   eco      atu_slice func  FF         334.9 / 335.0                  15.8 / 15.8
   eco      atu_slice shift SS        8888.6 / 8888.6                 43.0 / 43.0
   eco      atu_slice shift TT        9087.7 / 9088.1                 28.4 / 28.4
   eco      atu_slice shift FF        9158.9 / 9159.0                 15.8 / 15.8
   eco      atu_top   func  SS          47.5 / 47.2                   25.7 / 25.3
   eco      atu_top   func  TT         224.9 / 224.9                  14.0 / 14.0
   eco      atu_top   func  FF         306.2 / 306.3                   3.3 / 3.3
   eco      atu_top   shift SS         912.7 / 912.7                  25.7 / 25.3
   eco      atu_top   shift TT         991.0 / 991.0                  14.0 / 14.0
   eco      atu_top   shift FF        1029.9 / 1029.8                  3.3 / 3.3
