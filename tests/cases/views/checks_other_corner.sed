1s/ at SS$/ at FF/
