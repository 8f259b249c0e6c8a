# run | expectation, as the testbench's error line names it | reason
test=bitplane | result 0 (command 8000000000350000) | FLAG of plane 0 before any BITPLANE, index 53, reads 0x80000000; 1.2 left [1:0] unknown
test=bitplane | result 1 (command 80000000000d0001) | FLAG of plane 1 before any BITPLANE, index 13, reads 0x80000000; 1.2 left [1:0] unknown
test=bitplane | result 2 (command 80000000005c0002) | FLAG of plane 2 before any BITPLANE, index 92, reads 0x80000000; 1.2 left [1:0] unknown
test=bitplane | result 766 (command 8000000000000000) | FLAG of plane 0 decoded in the previous picture (120 x 68), after the PICTURE of 9 x 4, index 0, reads 0x80000000; 1.2 gave the old flag
test=bitplane | result 767 (command 8000000000000001) | FLAG of plane 1 decoded in an earlier picture, after the PICTURE of 9 x 4, index 0, reads 0x80000000; 1.2 gave the old flag
test=bitplane | result 768 (command 8000000000000002) | FLAG of plane 2 decoded in the previous picture (120 x 68), after the PICTURE of 9 x 4, index 0, reads 0x80000000; 1.2 gave the old flag
test=bitplane | result 782 (command 8000000000110000) | FLAG of plane 0 after a BITPLANE error, plane decoded in the previous picture only, index 17, reads 0x80000000; 1.2 gave the old flag
test=bitplane | result 784 (command 8000000000110002) | FLAG of plane 2 after a BITPLANE error, plane decoded in the previous picture only, index 17, reads 0x80000000; 1.2 gave the old flag
test=bitplane | result 795 (command 8000000000000000) | FLAG of plane 0 after the PICTURE of 60 x 34, before its BITPLANE, index 0, reads 0x80000000; 1.2 gave the old flag
test=bitplane | result 802 (command 800000000fa00000) | FLAG of plane 0 decoded at 60 x 34 (words 0 to 254), after the PICTURE of 120 x 68, index 4000 past the old end, reads 0x80000000; 1.2 gave the stale flag
test=bitplane | result 803 (command 8000000000640000) | FLAG of plane 0 decoded at 60 x 34, after the PICTURE of 120 x 68, index 100 inside the old end, reads 0x80000000; 1.2 gave the old flag
test=bitplane | result 804 (command 8000000007f70000) | FLAG of plane 0 decoded at 60 x 34, after the PICTURE of 120 x 68, index 2039 at the old end, reads 0x80000000; 1.2 gave the old flag
test=bitplane | result 805 (command 8000000007f80000) | FLAG of plane 0 decoded at 60 x 34, after the PICTURE of 120 x 68, index 2040 just past the old end, reads 0x80000000; 1.2 gave the stale flag
test=bitplane | result 816 (command 8000000000000002) | FLAG of plane 2 right after the core reset that cut its BITPLANE, index 0, reads 0x80000000; 1.2 left [1:0] unknown
test=bitplane | result 817 (command 800000000fa00000) | FLAG of plane 0 decoded before the core reset, right after it, index 4000, reads 0x80000000; 1.2 left [1:0] unknown
test=resets | result 108 (command 8000000000000000) | FLAG of plane 0 decoded before a mid-traffic core reset alone, right after it, index 0, reads 0x80000000; 1.2 left [1:0] unknown
test=resets | result 245 (command 8000000000000000) | FLAG of plane 0 decoded before a mid-traffic core reset alone, right after it, index 0, reads 0x80000000; 1.2 left [1:0] unknown
test=resets | result 382 (command 8000000000000000) | FLAG of plane 0 decoded before a mid-traffic core reset alone, right after it, index 0, reads 0x80000000; 1.2 left [1:0] unknown
test=resets | result 543 (command 8000000000000002) | FLAG of plane 2 decoded before a mid-traffic core reset alone, right after it, index 0, reads 0x80000000; 1.2 left [1:0] unknown
test=resets | result 680 (command 8000000000000001) | FLAG of plane 1 decoded before a mid-traffic core reset alone, right after it, index 0, reads 0x80000000; 1.2 left [1:0] unknown
test=resets | result 817 (command 8000000000000000) | FLAG of plane 0 decoded before a mid-traffic core reset alone, right after it, index 0, reads 0x80000000; 1.2 left [1:0] unknown
test=resets | result 978 (command 8000000000000002) | FLAG of plane 2 decoded before a mid-traffic core reset alone, right after it, index 0, reads 0x80000000; 1.2 left [1:0] unknown
test=resets | result 1115 (command 8000000000000002) | FLAG of plane 2 decoded before a mid-traffic core reset alone, right after it, index 0, reads 0x80000000; 1.2 left [1:0] unknown
test=resets | result 1252 (command 8000000000000001) | FLAG of plane 1 decoded before a mid-traffic core reset alone, right after it, index 0, reads 0x80000000; 1.2 left [1:0] unknown
test=resets | result 1413 (command 8000000000000000) | FLAG of plane 0 decoded before a mid-traffic core reset alone, right after it, index 0, reads 0x80000000; 1.2 left [1:0] unknown
test=resets | result 1550 (command 8000000000000002) | FLAG of plane 2 decoded before a mid-traffic core reset alone, right after it, index 0, reads 0x80000000; 1.2 left [1:0] unknown
test=resets | result 1687 (command 8000000000000001) | FLAG of plane 1 decoded before a mid-traffic core reset alone, right after it, index 0, reads 0x80000000; 1.2 left [1:0] unknown
test=apb | reset value: register 000 | ID is 0x50560101, 1.2 read 0x50560100
test=apb | ID after a write: register 000 | ID is 0x50560101, 1.2 read 0x50560100
test=apb | ID after an APB reset alone: register 000 | ID is 0x50560101, 1.2 read 0x50560100
