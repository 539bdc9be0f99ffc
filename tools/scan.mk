# Scan shift simulation command

# Four-state, from X, with the cells' timing checks off
scan_simulator = poppy sim -nospecify --threads 4 --build-threads 4 --seed 1 --timescale 1ns/1ps
