Hand-off SDC timed endpoint by endpoint
=======================================

The hand-off comparison used to read each hand-off SDC in a timing session of its own and hold only its worst setup and worst hold slack to sign-off's reports, so a budget that moved on any other path went unseen. It now times the project's SDC and the hand-off SDC in one session on the same database, Liberty and SPEF, and compares the setup and hold slack of every endpoint in every path group.

Clearing the constraints
------------------------

The timer offers no command that clears the constraints alone. ``sta::clear_sta`` also removes the graph and the parasitics, and there is no unset command for driving cells, loads or design rules. Replacing the default mode with ``set_mode`` deletes its constraints, but on the partition the hand-off SDC read after it gave ``No paths found.``, and the project's SDC read after it placed its budgets with no reference pin. Each SDC is therefore read into a mode of its own, with a scene on the same Liberty files and on one extraction read with ``read_spef -name``. The first mode's constraints stay loaded but time only their own scene, and every report is restricted to one scene. On the partition's ``func`` mode at the slow corner, each scene's report equalled that of a fresh session with its SDC alone at all 13,733 setup and 13,730 hold endpoints. The project's SDC is read first, because its budgets take the mean clock arrival over every scene in the session.

Release 1.0 run
---------------

The run took the release 1.0 build of commit 470d005 and its hand-off set, whose files matched ``SHA256SUMS``. The first run kept the hand-off SDCs as released (``-o`` for each file in the hand-off make), because the clone's constraint files are newer than they are. ``make check-handoff-sdc`` from the top Makefile then resolved all 18 again, byte for byte the released files (``SHA256SUMS`` still held), and passed again. The layout check passed at both levels. All 36 comparisons (18 files, setup and hold) passed, and every one of the 407,025 endpoint slacks was the same under both SDCs to the sixth decimal.

.. code-block:: text

   level          mode       corner setup_ends   project  hand-off hold_ends   project  hand-off  diff_ps one_sdc
   kf_partition   func       slow        13733   +0.0547   +0.0547     13730   +0.3458   +0.3458     +0.0       0
   kf_partition   func       typ         13733   +0.9029   +0.9029     13730   +0.1942   +0.1942     +0.0       0
   kf_partition   func       fast        13733   +1.1788   +1.1788     13730   +0.1073   +0.1073     +0.0       0
   kf_partition   scan_shift slow        13752   +0.7618   +0.7618     11431   +0.1960   +0.1960     +0.0       0
   kf_partition   scan_shift typ         13752   +1.7493   +1.7493     11431   +0.1000   +0.1000     +0.0       0
   kf_partition   scan_shift fast        13752   +2.3094   +2.3094     11431   +0.0360   +0.0360     +0.0       0
   kf_partition   mbist      slow        13733   +0.0547   +0.0547     13730   +0.3458   +0.3458     +0.0       0
   kf_partition   mbist      typ         13733   +0.9029   +0.9029     13730   +0.1942   +0.1942     +0.0       0
   kf_partition   mbist      fast        13733   +1.1788   +1.1788     13730   +0.1073   +0.1073     +0.0       0
   brolga_kf      func       slow         9497   +0.2962   +0.2962      9362   +0.5690   +0.5690     +0.0       0
   brolga_kf      func       typ          9497   +1.4356   +1.4356      9362   +0.3191   +0.3191     +0.0       0
   brolga_kf      func       fast         9497   +1.5373   +1.5373      9362   +0.1751   +0.1751     +0.0       0
   brolga_kf      scan_shift slow         9432   +1.2662   +1.2662      8416   +0.5690   +0.5690     +0.0       0
   brolga_kf      scan_shift typ          9432   +1.4357   +1.4357      8416   +0.3191   +0.3191     +0.0       0
   brolga_kf      scan_shift fast         9432   +1.5373   +1.5373      8416   +0.1751   +0.1751     +0.0       0
   brolga_kf      mbist      slow         9497   +0.2962   +0.2962      9362   +0.5690   +0.5690     +0.0       0
   brolga_kf      mbist      typ          9497   +1.4356   +1.4356      9362   +0.3191   +0.3191     +0.0       0
   brolga_kf      mbist      fast         9497   +1.5373   +1.5373      9362   +0.1751   +0.1751     +0.0       0

A partition session took 35 to 44 s in 0.75 GB, and a top session 15 to 19 s in 0.5 GB, on one thread each. The top has about 170,000 instances, most of them fill and decap, and its partitions are cells of their Liberty view, so it has fewer endpoints than the partition. The 18 sessions and the comparison took 129 s with four sessions at a time, and 225 s with the resolution before them.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Figures compared
     - Largest difference
     - Bad input
   * - before, worst path against sign-off's reports
     - 36 worst slacks
     - below 0.1 ps
     - 2 misses
   * - after, every endpoint against the project's SDC
     - 407,025 endpoint slacks
     - 0.0 ps
     - 2 misses, 321 endpoints in each

The bad input is the partition's ``func`` SDC at the slow corner with its reference pins removed. ``make test-check-handoff-sdc`` passed, and its comparison printed:

.. code-block:: text

   MISS kf_partition func slow setup: 13733 endpoints, worst project +0.0547 ns, hand-off -1.1757 ns, largest difference +1567.2 ps, 321 over 1 ps, 0 timed by one SDC only
     u_ingress.beat_data[10]$_DFF_P_/D (clk_core): project +1.6862 ns, hand-off +3.2535 ns, difference +1567.2 ps
     res_data[100] (clk_core): project +2.3694 ns, hand-off +0.8021 ns, difference -1567.2 ps
   MISS kf_partition func slow hold: 13730 endpoints, worst project +0.3458 ns, hand-off -1.0429 ns, largest difference -1418.0 ps, 321 over 1 ps, 0 timed by one SDC only
     u_ingress.beat_data[91]$_DFF_P_/D (clk_core): project +0.4150 ns, hand-off -1.0030 ns, difference -1418.0 ps

The comparison of the typical corner, for which the test leaves no report, ended with exit 2.

Not checked
-----------

The comparison covers the path ends of setup and hold, recovery and removal, and ``set_max_delay``. It does not compare unconstrained endpoints, pulse width, minimum period, or the slew, capacitance and fanout limits.
