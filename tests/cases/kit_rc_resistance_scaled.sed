# the resistance of one M3 table scaled with its capacitance
/^Metal 3 OVER 2$/,/^END DIST$/ s/ 0\.0156435$/ 0.0172079/
