/^  PIN y$/,/^  END y$/d
