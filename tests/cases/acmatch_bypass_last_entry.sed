s/^  parameter int ENTRY = 10$/  parameter int ENTRY = 47/
