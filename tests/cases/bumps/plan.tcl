# Bump plan of the test cases
set BUMP_PITCH 43.2
set BUMP_SIZE 16.0
set BUMP_ORIGIN {21.6 21.6}
