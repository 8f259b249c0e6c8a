# run | expectation, as the testbench's error line names it | reason
test=workload | result 1358 (command 9000000000000000) | STATUS counter 0 after the read-and-clear that closes the picture, no block between, reads 0; 2.0 kept the largest turnaround
test=shortblk | result 1698 (command 9000000000000000) | STATUS counter 0 after the read-and-clear that closes segment 0, no block between, reads 0; 2.0 kept the largest turnaround
test=shortblk | result 1706 (command 9000000000000000) | STATUS counter 0 after the last read-and-clear of segment 1, no block between, reads 0; 2.0 kept the largest turnaround
test=shortblk | result 1714 (command 9000000000000000) | STATUS counter 0 after the last read-and-clear of segment 2, no block between, reads 0; 2.0 kept the largest turnaround
test=apb | result 306 (command 9000000000000004) | read-and-clear after the APB reset alone, with only the BITPLANE and FLAGs since the read-and-clear before it, reads 0; 2.0 kept the largest turnaround
test=apb | reset value: register 000 | ID is 0x50560102, 2.0 read 0x50560101
test=apb | ID after a write: register 000 | ID is 0x50560102, 2.0 read 0x50560101
test=apb | ID after an APB reset alone: register 000 | ID is 0x50560102, 2.0 read 0x50560101
test=resets | result 29 (command 9000000000000000) | STATUS counter 0 after the read-and-clear that closes segment 0, ahead of the core reset alone, reads 0; 2.0 kept the largest turnaround
test=resets | result 59 (command 9000000000000000) | STATUS counter 0 after the read-and-clear that closes segment 1, ahead of both resets, reads 0; 2.0 kept the largest turnaround
test=resets | result 337 (command 9000000000000000) | STATUS counter 0 after the read-and-clear that closes segment 8, ahead of the core reset alone, reads 0; 2.0 kept the largest turnaround
test=resets | result 367 (command 9000000000000000) | STATUS counter 0 after the read-and-clear that closes segment 9, ahead of both resets, reads 0; 2.0 kept the largest turnaround
test=resets | result 621 (command 9000000000000000) | STATUS counter 0 after the read-and-clear that closes segment 16, ahead of the core reset alone, reads 0; 2.0 kept the largest turnaround
test=resets | result 675 (command 9000000000000000) | STATUS counter 0 after the read-and-clear that closes segment 17, ahead of both resets, reads 0; 2.0 kept the largest turnaround
test=resets | result 929 (command 9000000000000000) | STATUS counter 0 after the read-and-clear that closes segment 24, ahead of the core reset alone, reads 0; 2.0 kept the largest turnaround
test=resets | result 959 (command 9000000000000000) | STATUS counter 0 after the read-and-clear that closes segment 25, ahead of both resets, reads 0; 2.0 kept the largest turnaround
test=resets | result 1237 (command 9000000000000000) | STATUS counter 0 after the read-and-clear that closes segment 32, ahead of the core reset alone, reads 0; 2.0 kept the largest turnaround
test=resets | result 1267 (command 9000000000000000) | STATUS counter 0 after the read-and-clear that closes segment 33, ahead of both resets, reads 0; 2.0 kept the largest turnaround
test=resets | result 1521 (command 9000000000000000) | STATUS counter 0 after the read-and-clear that closes segment 40, ahead of the core reset alone, reads 0; 2.0 kept the largest turnaround
test=resets | result 1575 (command 9000000000000000) | STATUS counter 0 after the read-and-clear that closes segment 41, ahead of both resets, reads 0; 2.0 kept the largest turnaround
