# laypnr's repair_clock_tree evens out the standing tree, banks' feeds included
repair_clock_tree -max_skew $clock_repair_skew
