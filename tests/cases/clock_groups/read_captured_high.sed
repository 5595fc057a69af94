# the host return's capture flag held at 1, a mutant that the locked bench
# does not see
s/^  reg       read_captured;$/  wire      read_captured = 1'b1;\n  reg       read_captured_held;/
s/^      read_captured <= 1'b0;$/      read_captured_held <= 1'b0;/
s/^      read_captured <= read_issued;$/      read_captured_held <= read_issued;/
