Mutants
=======

The sign-off command's mutant check, 30 mutants over all modules (bar 85%) and 20 more in
control logic (bar 70%).

Block, bench-1 (8 runs)
-----------------------

25 of 30 and 18 of 20, so the first bar was missed. The survivors and the tests that
answered them:

=========================================================  =========================================
survivor                                                   answer
=========================================================  =========================================
``previous_kept_now`` stuck at 1 (select)                  run enable: rows of the crossing before
                                                           the first kept one, inside its own window
``tpl_op_done[0]`` stuck at 1 (commit done, north)         run commit; still survives (below)
threshold constant bit 5 inverted (tile 7)                 vectors 1 to 40 above 256 H on every tile
fraction index bit 6 stuck at 1 (tile 1)                   survives (below)
``entry_older[3]`` stuck at 0 (tile 0 pick)                run order: a tile's results in slot order
``alloc_valid`` stuck at 1 (fetch crossing tags)           run enable; still survives (below)
``!first_found`` inverted (lanes)                          run order: eight results in 4 cycles
=========================================================  =========================================

With the new runs, and the failing lost run left out for that one draw, the check gave 28
of 30 and 19 of 20. Three survivors remain, each a weakness of the bench:

- ``tpl_op_done[0]`` stuck at 1 answers COMMIT before the north copy is written. A
  read-back right after the answer returns the staging word, so an early answer looks
  right. A template use within the gap needs a fetch that comes about 25 cycles later.
- The fraction index bit 6 reaches past the 464-bit word. The simulator drops the extra
  bit and returns the right fraction, so no bench on this simulator sees it.
- ``alloc_valid`` stuck at 1 writes only the bank after the current one, which belongs to
  the kept crossing three kept crossings back, and no legal traffic fetches from it then.

Tile, bench-1 (8 runs)
----------------------

29 of 30 and 17 of 20, both bars met. Survivors:

- ``bank_valid && distance != 0 && !distance[4]`` stuck at 0: the newer-crossing case of a
  lost track, reached only when a template of crossing c arrives after crossing c+2's rows
  have taken its bank.
- ``head_q[1]`` inverted in the result queue, and ``issue_lost`` stuck at 1 as the load
  enable of the lost track's fields (two mutants): not yet analysed.

Since bench-2 the lost run fails, so neither level's mutants can run (``signoff/pending``).
