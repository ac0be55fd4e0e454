s/^module table_builder (/module table_builder_mutant (/
/emit_count = emit_count |/s/ & histogram\[length - 1\]);$/ \& (histogram[length - 1] | 10'(length == 6)));/
