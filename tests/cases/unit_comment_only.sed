s/^  \/\/ every write covers a whole word$/  \/\/ each write covers a whole word/
