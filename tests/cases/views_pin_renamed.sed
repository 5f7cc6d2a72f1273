s/^  PIN req_valid$/  PIN req_valid_in/
s/^  END req_valid$/  END req_valid_in/
