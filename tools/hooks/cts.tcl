# laypnr's tree builder spends skew on timing unless -max_skew bounds it
lappend cts_options -max_skew $clock_skew_target
