# Reference model package
