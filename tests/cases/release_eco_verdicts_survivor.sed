# Rebuild of release 2.2's commit in which a hand-written mutant survived
# Fails: changed
# The mutant's line and the summary report the survivor, each on the line that passed before.
s/^eco_mutants: mutant set_stuck_low: caught by .*/eco_mutants: mutant set_stuck_low: survived 4 runs/
s/^eco_mutants: PASS, 3 of 3 mutants caught$/eco_mutants: FAIL mutant set_stuck_low survived\neco_mutants: FAIL 2 of 3 mutants caught/
