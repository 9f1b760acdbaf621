Checks: builds that repeat
==========================

The committed flow repeats exactly on one machine, but release 1.0 and release 1.1, built from the
same flow stages on two machines, gave layouts whose tile arc delays differ by up to 7 ps and whose
top Liberty values differ by up to 0.5% (run record "Release 1.1 from an empty build"). Neither run
recorded its tool versions or its processor, and only the final layouts had digests, so the stage
where the two builds parted could not be found. Every build now names its tools and processor, and
keeps a digest of every stage of both levels.

Tools and processor
-------------------

``flow/common/provenance.py`` prints the version and path of OpenROAD, Yosys, Icarus Verilog,
Verilator, KLayout and signoff, the processor's family and model, the vector extensions that it
offers and the ones that glibc uses, and the kernel and glibc. It exits non-zero when any item
cannot be read. ``make release-digests`` prints it ahead of the digests of the final layouts,
``make signoff`` prints it at its start (and stops when it fails), and ``make stage-digests``
writes it into the head of its list. On this machine::

   provenance
     OpenROAD   26Q2, /usr/local/bin/openroad
     Yosys      Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), /usr/local/bin/yosys
     Icarus     Icarus Verilog version 13.0 (stable) (v13_0), /usr/local/bin/iverilog
     Verilator  Verilator 5.046 2026-02-28 rev conda-forge build 0, /usr/local/bin/verilator
     KLayout    KLayout 0.30.8, /usr/local/bin/klayout
     signoff    signoff 1.6d, /usr/local/bin/signoff
     processor  AMD EPYC, family 25 model 1, 15 processors
     extensions sse2 sse4_1 sse4_2 avx fma avx2 (not avx512f fma4)
     glibc uses sse2 sse4_1 sse4_2 avx fma avx2
     system     Linux 7.3.0-fc-v793, glibc 2.41

The paths matter: ``/usr/bin`` on the same machine holds Icarus Verilog 12.0 and Verilator 5.032,
which a shell with another ``PATH`` would run. With ``PATH=/usr/bin:/bin`` the script printed
``MISSING`` for OpenROAD, Yosys and signoff, ``provenance: 3 item(s) could not be read``, and exited
with 1. The extensions come from the loader's diagnostics (``ld.so --list-diagnostics``), whose
``cpuid`` words give what the processor offers and whose ``active`` words give what glibc uses after
``GLIBC_TUNABLES``.

Stage digests
-------------

``make stage-digests`` writes ``build/stage_digests.txt`` with one SHA-256 a file, in flow order
and with GDS time stamps set aside: the tile's netlist, ``1_floorplan.odb`` to ``12_eco.odb``, final
database and GDS, its abstract and three Liberty views, then the top's netlist, ``2_floorplan.odb``
to ``8_eco.odb`` and final database, netlist and GDS (30 files). The provenance block heads the
list as comment lines. A missing file fails the target and leaves no list.

``make stage-compare DIGESTS=list`` digests the same files in the same order and prints ``same``,
``DIFFERS`` or ``MISSING`` for each, then one verdict line that names the first file that is not the
same. It exits non-zero when any file differs or is missing, when the build has a file that the list
lacks or the list one that the build lacks, and when a line of the list is not a digest. The list of
release 1.2 is to be written by its release run, as ``runs/digests/release_1.2.txt``, which is the
default of ``DIGESTS``. ``runs/digests/release_1.1.txt`` holds the stages of the release 1.1 build,
read from its build folder after that run (its own tools were not recorded), and the release 1.1
build passes against it::

   stage-compare PASS: 30 of 30 files equal runs/digests/release_1.1.txt

Each failure was seen once on a bad input:

.. list-table::
   :header-rows: 1

   * - bad input
     - result (exit status 1, or 2 from make)
   * - one digit of ``5_global.odb`` changed in a copy of the release 1.1 list
     - ``stage-compare FAIL: 29 of 30 files equal ..., first difference at build/efpga_tile/5_global.odb``
   * - links to the release 1.1 build's files, with ``9_cts.odb`` left out
     - ``MISSING ([Errno 2] No such file or directory: ...)``, first difference at
       ``build/efpga_tile/9_cts.odb``
   * - no list (``runs/digests/release_1.2.txt`` is not yet written)
     - ``stage-compare: [Errno 2] No such file or directory: 'runs/digests/release_1.2.txt'``
   * - a list line without a digest
     - ``stage-compare: ...:1: not a digest line: ...``
   * - ``make stage-digests`` on an empty build
     - 30 lines ``digest: [Errno 2] No such file or directory``, no list written

Vector extensions
-----------------

glibc's libm chooses the code of ``exp``, ``log``, ``pow``, ``sin``, ``cos``, ``tan``, ``atan`` and
``atan2`` when a program is loaded, by the processor's extensions: with FMA and AVX2 it takes their
variants, without them the SSE2 code. glibc 2.41 takes the mask as
``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-FMA4`` (``ld.so --list-tunables`` lists
``glibc.cpu.hwcaps``). The mask takes effect: the loader's diagnostics clear the FMA bit of word
``features[0].active[2]`` (0x7ed83203 to 0x7ed82203) and the AVX2 bit of ``features[1].active[1]``
(0x218c0329 to 0x218c0309), and the glibc-hwcaps level drops from x86-64-v3 to v2. The two code paths
give different results. One million arguments through a C program (built with ``gcc -O2``, no
``-march``) gave, masked against unmasked, results that differ by one unit in the last place in
763 calls of ``exp``, 48 of ``log``, 738 of ``pow``, 667 of ``sin``, 706 of ``cos``, 8 of ``tan``,
300 of ``atan`` and 246 of ``atan2``, and every masked run repeated. A Tcl loop of the same
functions, run inside ``openroad``, wrote different text masked and unmasked, so the mask reaches
the tools' own processes.

The stages were then run on copies of the release 1.1 build's inputs, each stage from that build's
own input file, with the command that the Makefile gives (``TILE_ENV``, ``STAGE``, and the top's
``TOP_OPENROAD``), ``INPUT`` and ``OUTPUT`` pointing at the copies, and the same thread count
masked and unmasked. Global placement ran twice each way on cores 0 to 3 with four threads, the
other stages once each way, unmasked on cores 0 and 1 and masked on cores 2 and 3 side by side, with
two threads. Every output has the SHA-256 of the release 1.1 build's own file, which was made with
eight threads (four at the top):

.. list-table:: Outputs masked and unmasked, against the release 1.1 build (SHA-256, first 12 digits)
   :header-rows: 1

   * - stage
     - output
     - unmasked
     - masked
     - release 1.1
     - seconds, unmasked / masked
   * - tile global placement
     - 5_global.odb
     - 2e3b7e89c66b (twice)
     - 2e3b7e89c66b (twice)
     - 2e3b7e89c66b
     - 79.2, 87.0 / 84.2, 89.1
   * - tile scan stitch
     - 6_stitch.odb
     - aabb3f7b9af2
     - aabb3f7b9af2
     - aabb3f7b9af2
     - 5.7 / 8.0
   * - tile repair
     - 7_repair.odb
     - d6857fceb466
     - d6857fceb466
     - d6857fceb466
     - 22.6 / 22.1
   * - tile detailed placement
     - 8_placed.odb
     - de0a4f5d1e6f
     - de0a4f5d1e6f
     - de0a4f5d1e6f
     - 49.7 / 49.9
   * - tile clock tree
     - 9_cts.odb
     - 97b384fd5bd6
     - 97b384fd5bd6
     - 97b384fd5bd6
     - 87.3 / 90.0
   * - tile global route
     - 10_groute.odb
     - ee22f50a162d
     - ee22f50a162d
     - ee22f50a162d
     - 95.6 / 95.5
   * - tile ECO (extraction, timing)
     - 12_eco.odb
     - 10b6f0d8ce60
     - 10b6f0d8ce60
     - 10b6f0d8ce60
     - 41.4 / 43.3
   * - tile final
     - final/efpga_tile.odb
     - f5fa24be6fbe
     - f5fa24be6fbe
     - f5fa24be6fbe
     - 42.4 / 42.9
   * - tile view, SS
     - views/efpga_tile_SS.lib
     - 7532a4928d4b
     - 7532a4928d4b
     - 7532a4928d4b
     - 277.6 / 284.1
   * - top placement
     - 4_place.odb
     - 093b91975c5b
     - 093b91975c5b
     - 093b91975c5b
     - 44.6 / 38.9
   * - top clock tree
     - 5_cts.odb
     - 5be8ac7bc3f8
     - 5be8ac7bc3f8
     - 5be8ac7bc3f8
     - 129.4 / 130.7
   * - top global route
     - 6_groute.odb
     - 7a524ecadf13
     - 7a524ecadf13
     - 7a524ecadf13
     - 154.9 / 154.1
   * - tile synthesis (ORFS, Yosys and ABC)
     - synth/efpga_tile.v
     - d674953889d9
     - d674953889d9
     - d674953889d9
     - 46.2 / 45.5

The SPEF files of the ECO and view stages differ only in their ``*DATE`` line, and the final DEF and
netlist are equal. On this machine, therefore, no stage that was run depends on the code path that
glibc chooses by the vector extensions, nor on the thread count (two or four threads here, eight at
the tile and four at the top in the release run). The mask costs about 1% of run time (997 s
unmasked and 1,005 s masked over the stages that ran side by side) and 4% in global placement,
where two unmasked runs already took 79 and 87 s. It is not set in the Makefile, since it changed no
result that was tested here.

Other causes
------------

OpenROAD's thread counts are fixed by the Makefile (``NUM_CORES``, ``-threads``) and by
``flow/common/signoff.sh``. No library that ``openroad`` loads, other than libc, libm and
libatomic, has an indirect function chosen at load time. The OpenROAD executable itself contains
Eigen's cache-size query (CPUID leaves 2, 4, 0x80000005 and 0x80000006), by which Eigen sizes the
blocks of a dense matrix product, so a processor with other cache sizes can sum such a product in
another order. Which stages use dense products could not be found from the executable, and cache
sizes cannot be masked on one machine, so this stays a candidate that was not tested. The same holds
for the tool versions of release 1.0, which were not recorded. OR-tools and the other libraries
carry no dispatch by extension, apart from compression and random number code whose results do not
depend on it.

A build on another machine
--------------------------

Sign-off's ``rebuilt`` check compares the committed views with the views that the judged build
writes from its own layouts, so the views must come from the machine that builds. A user on another
machine builds with the committed flow there (``make tile-views top-final``, then ``make arc-table``
and ``make handoff``) and runs ``make stage-compare DIGESTS=runs/digests/release_1.2.txt``, which
names the first stage that differs from the release. When any differs, the views of that build are
committed before sign-off judges them: ``make handoff-commit`` copies the top's LEF, Liberty views
and integration constraints and the arc tables of both levels into ``views/``, and
``build/efpga_top/final/efpga_top.bumps.toml`` is copied to ``signoff/efpga_top.bumps.toml`` if it
changed. ``make signoff`` then judges that build. The provenance blocks at the head of the two lists
show how the machines differ. The mask above pins glibc's code path, but it changed no output here,
so it is not shown to bring another machine's layouts to these.

Not shown
---------

* Only one machine was available, so no layout was built on a second processor, and the cause of
  the difference between release 1.0 and release 1.1 is not found. The experiment shows only that
  masking FMA and AVX2 on this processor changes no stage that was run.
* The tile's floorplan, pins, power grid and scan stages, detailed route (``11_route.odb``, 34
  minutes with eight threads in the release run), the top's floorplan, power grid, detailed route,
  ECO and final stages, the top's ORFS synthesis, the TT and FF views and the hand-off views were not
  run masked. The first top global route of each pair was stopped by a signal from outside the run
  after 135 s, and the pair was run again.
* Processors with AVX-512 or FMA4, and processors without AVX2, were not available.
